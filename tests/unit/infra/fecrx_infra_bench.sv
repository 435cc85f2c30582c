// Unit bench of the infrastructure: line schedule in, client stream and registers checked
// against the expected fate of every frame. The decoders are replaced by simple patterns.
module fecrx_infra_bench;

  import fecrx_pkg::*;

  localparam int CUT_TO_CLIENT_LOW = 4;
  // A GFEC frame starting this many cycles or fewer after a whole EFEC frame's last word is dropped
  localparam int DROP_WINDOW = LATENCY_EFEC - ROW_WORDS;

  typedef enum int {
    DELIVER,
    LOST,
    DROP,
    CUT_AFTER_OUTPUT,
    RESET_LOSS
  } fate_t;

  typedef struct {
    int    start;
    int    words;
    bit    mode;
    fate_t fate;
  } frame_t;

  // Clocks with aligned rising edges
  logic core_clk;
  logic axi_clk;

  initial begin
    forever begin
      core_clk = 1'b1;
      #6;
      core_clk = 1'b0;
      #6;
    end
  end

  initial begin
    forever begin
      axi_clk = 1'b1;
      #12;
      axi_clk = 1'b0;
      #12;
    end
  end

  logic        core_rst_n;
  logic        axi_rst_n;
  logic        line_valid;
  logic        line_frame_start;
  logic [31:0] line_data;
  logic        client_valid;
  logic        client_frame_start;
  logic [31:0] client_data;
  logic [7:0]  s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [7:0]  s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        fb_valid;
  logic        fb_first;
  logic        fb_last;
  logic        fb_mode;
  logic        fb_tag;
  logic [12:0] fb_address;
  logic        frame_abort;
  logic        ro_valid;
  logic [11:0] ro_word;
  logic        ro_first;
  logic        ro_last;
  logic        ro_mode;
  logic        ro_tag;
  logic [31:0] rs_fix_mask;
  logic [31:0] s2_fix_mask;
  logic        rs_uncorrectable_pulse;
  logic        rs_uncorrectable_tag;
  logic        s2_uncorrectable_pulse;
  logic        s2_uncorrectable_tag;
  logic        s2_uncorrectable_event;
  logic        s1_count_valid;
  logic        s1_count_tag;
  logic [9:0]  s1_ones;
  logic [9:0]  s1_zeros;
  logic [7:0]  s1_uncorrectable;
  logic        wb_valid;
  logic [12:0] wb_address;
  logic [31:0] wb_flip;
  logic        wb_ready;
  logic        wb_old_valid;
  logic [31:0] wb_old_data;
  logic [31:0] wb_old_flip;
  logic        gfec_wr_enable;
  logic [7:0]  gfec_wr_address;
  logic [31:0] gfec_wr_data;
  logic        gfec_rda_enable;
  logic [7:0]  gfec_rda_address;
  logic [31:0] gfec_rda_data;
  logic        gfec_rdb_enable;
  logic [7:0]  gfec_rdb_address;
  logic [31:0] gfec_rdb_data;
  logic        efec_wr_enable;
  logic [7:0]  efec_wr_address;
  logic [31:0] efec_wr_data;
  logic        efec_rda_enable;
  logic [7:0]  efec_rda_address;
  logic [31:0] efec_rda_data;
  logic        efec_rdb_enable;
  logic [7:0]  efec_rdb_address;
  logic [31:0] efec_rdb_data;

  fecrx_infra_harness dut (.*);

  // Scenario
  int      errors = 0;
  string   test_name;
  frame_t  frames[$];
  int      frame_at_start[int];
  bit      schedule_valid[int];
  bit      schedule_start[int];
  int      schedule_end = 0;
  int      expected_word[int];
  int      expected_frame[int];
  bit      expected_first[int];
  int      core_reset_cycle = -1;
  int      core_release_cycle = -1;
  int      expected_delivered = 0;
  int      expected_lost = 0;
  int      expected_dropped = 0;
  bit      use_writeback = 1'b0;
  bit      inject_error = 1'b0;

  function automatic logic [31:0] line_word(input int cycle);
    logic [31:0] value;
    value = 32'(cycle) * 32'h9E37_79B1;
    return value ^ {value[15:0], value[31:16]} ^ 32'h5A5A_0F0F;
  endfunction

  function automatic logic [31:0] fix_pattern(input bit mode, input int word);
    if (!mode) begin
      return (word % 61 == 3) ? ((32'h1 << (word % 32)) | (32'h100 << ((word / 3) % 16))) : 32'h0;
    end
    return (word % 53 == 7) ? (32'h3 << (word % 30)) : 32'h0;
  endfunction

  function automatic bit writeback_word(input int word);
    return word % 29 == 11;
  endfunction

  function automatic logic [31:0] writeback_flip(input int word);
    return 32'h1 << ((word * 7) % 32);
  endfunction

  // Same word asked twice in a row, to exercise the in-flight hold
  function automatic bit writeback_twice(input int word);
    return word % 290 == 11;
  endfunction

  function automatic logic [31:0] writeback_second_flip(input int word);
    return 32'h8000_0000 >> (word % 16);
  endfunction

  function automatic int latency(input bit mode);
    return mode ? LATENCY_EFEC : LATENCY_GFEC;
  endfunction

  function automatic logic [31:0] delivered_word(input int start, input bit mode, input int word);
    logic [31:0] value;
    value = line_word(start + word);
    if (use_writeback && mode && writeback_word(word)) begin
      value = value ^ writeback_flip(word);
      if (writeback_twice(word)) begin
        value = value ^ writeback_second_flip(word);
      end
    end
    return value;
  endfunction

  // Schedule building
  int build_cycle = 400;

  task automatic idle(input int cycles);
    build_cycle += cycles;
  endtask

  task automatic hunt_words(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      schedule_valid[build_cycle] = 1'b1;
      schedule_start[build_cycle] = 1'b0;
      build_cycle++;
    end
  endtask

  task automatic add_frame(input bit mode, input int words, input fate_t fate);
    frame_t frame;
    frame.start = build_cycle;
    frame.words = words;
    frame.mode = mode;
    frame.fate = fate;
    frame_at_start[build_cycle] = frames.size();
    frames.push_back(frame);
    for (int k = 0; k < words; k++) begin
      schedule_valid[build_cycle] = 1'b1;
      schedule_start[build_cycle] = k == 0;
      build_cycle++;
    end
  endtask

  // Expected client stream and event counts from the frame fates
  task automatic build_expectation();
    for (int f = 0; f < frames.size(); f++) begin
      frame_t frame;
      int last_cycle;
      frame = frames[f];
      last_cycle = 1 << 30;
      case (frame.fate)
        DELIVER: expected_delivered++;
        LOST: expected_lost++;
        DROP: expected_dropped++;
        CUT_AFTER_OUTPUT: begin
          expected_lost++;
          last_cycle = frame.start + frame.words + CUT_TO_CLIENT_LOW - 1;
        end
        default: ;
      endcase
      if (frame.fate == DELIVER || frame.fate == CUT_AFTER_OUTPUT || frame.fate == RESET_LOSS) begin
        if (frame.fate == RESET_LOSS) begin
          last_cycle = core_reset_cycle - 1;
        end
        for (int w = 0; w < FRAME_WORDS; w++) begin
          int cycle;
          cycle = frame.start + w + latency(frame.mode);
          if (cycle <= last_cycle) begin
            expected_word[cycle] = w;
            expected_frame[cycle] = f;
            expected_first[cycle] = w == 0;
          end
        end
      end
    end
  endtask

  // Core-side bench: line driver, client checker, decoder stand-ins
  int          cycle = -1;
  int          first_line_start = -1;
  int          first_client_start = -1;
  int          frames_done_seen = 0;
  int          done_queue[$];
  logic [1:0]  done_events_seen = '0;
  int          frame_base[int];
  int          fb_frame = -1;
  logic [12:0] writeback_queue_address[$];
  logic [31:0] writeback_queue_flip[$];
  logic [31:0] writeback_queue_old[$];
  logic [31:0] writeback_old_expected[$];
  logic [31:0] writeback_flip_expected[$];
  int          stage_one_due[int];
  int          stage_two_due[int];
  bit          stage_one_tag_due[int];
  bit          stage_two_tag_due[int];
  int          client_errors_shown = 0;
  int          writeback_accepted = 0;
  int          writeback_decoding = 0;
  int          writeback_read_wait = 0;
  int          writeback_write_wait = 0;
  int          writeback_word_wait = 0;

  // Per-frame counts the bench expects at frame end
  function automatic void expected_counts(input int f, output int ones, output int zeros, output int bad);
    frame_t frame;
    frame = frames[f];
    ones = 0;
    zeros = 0;
    for (int w = 0; w < FRAME_WORDS; w++) begin
      logic [31:0] data;
      logic [31:0] fix;
      data = delivered_word(frame.start, frame.mode, w);
      fix = fix_pattern(frame.mode, w);
      ones += $countones(data & fix);
      zeros += $countones(~data & fix);
    end
    if (frame.mode) begin
      ones += 5;
      zeros += 7;
      bad = 4;
    end else begin
      bad = frame_tag_of(f) ? 2 : 0;
    end
  endfunction

  // Tag of a frame on the frame bus: parity of the frames shown since the last core reset
  function automatic bit frame_tag_of(input int f);
    int shown;
    shown = 0;
    for (int k = 0; k <= f; k++) begin
      bit same_epoch;
      same_epoch = core_release_cycle < 0 || (frames[k].start >= core_release_cycle) == (frames[f].start >= core_release_cycle);
      if (frames[k].fate != DROP && same_epoch) begin
        shown++;
      end
    end
    return shown[0];
  endfunction

  // Readout view CORRECTION_LATENCY - 1 cycles late; the stand-in's mask register adds the last
  // cycle, so the mask meets its data word at the client register.
  logic        ro_late_valid [CORRECTION_LATENCY];
  logic [11:0] ro_late_word [CORRECTION_LATENCY];
  logic        ro_late_mode [CORRECTION_LATENCY];
  logic        ro_late_tag [CORRECTION_LATENCY];
  logic        ro_late_last [CORRECTION_LATENCY];
  logic        ro1_valid;
  logic [11:0] ro1_word;
  logic        ro1_mode;
  logic        ro1_tag;
  logic        ro1_last;

  always_comb begin
    ro_late_valid[0] = ro_valid;
    ro_late_word[0] = ro_word;
    ro_late_mode[0] = ro_mode;
    ro_late_tag[0] = ro_tag;
    ro_late_last[0] = ro_last;
  end

  for (genvar s = 1; s < CORRECTION_LATENCY; s++) begin : g_ro_late
    always @(posedge core_clk) begin
      ro_late_valid[s] <= ro_late_valid[s-1];
      ro_late_word[s] <= ro_late_word[s-1];
      ro_late_mode[s] <= ro_late_mode[s-1];
      ro_late_tag[s] <= ro_late_tag[s-1];
      ro_late_last[s] <= ro_late_last[s-1];
    end
  end

  assign ro1_valid = ro_late_valid[CORRECTION_LATENCY-1];
  assign ro1_word = ro_late_word[CORRECTION_LATENCY-1];
  assign ro1_mode = ro_late_mode[CORRECTION_LATENCY-1];
  assign ro1_tag = ro_late_tag[CORRECTION_LATENCY-1];
  assign ro1_last = ro_late_last[CORRECTION_LATENCY-1];

  // Cycle k starts at the rising edge at 12 k ns
  function automatic int current_cycle();
    return int'($time / 12);
  endfunction

  always @(posedge core_clk) begin
    int previous;
    cycle = current_cycle();
    previous = cycle - 1;

    // Client check, values of the cycle that just ended
    if (previous > 0) begin
      bit          expect_valid;
      logic [31:0] expect_data;
      expect_valid = expected_word.exists(previous);
      expect_data = '0;
      if (expect_valid) begin
        frame_t frame;
        frame = frames[expected_frame[previous]];
        expect_data = delivered_word(frame.start, frame.mode, expected_word[previous])
                    ^ fix_pattern(frame.mode, expected_word[previous]);
        if (inject_error && expected_word[previous] == 100) begin
          expect_data = expect_data ^ 32'h1;
        end
      end
      if (client_valid !== expect_valid
          || (expect_valid && (client_data !== expect_data || client_frame_start !== expected_first[previous]))) begin
        errors++;
        if (client_errors_shown < 10) begin
          client_errors_shown++;
          $display("ERROR cycle %0d: client valid %b start %b data %h, expected valid %b start %b data %h (frame %0d word %0d)",
                   previous, client_valid, client_frame_start, client_data, expect_valid,
                   expect_valid ? expected_first[previous] : 1'b0, expect_data,
                   expect_valid ? expected_frame[previous] : -1, expect_valid ? expected_word[previous] : -1);
        end
      end
      if (client_valid && client_frame_start && first_client_start < 0) begin
        first_client_start = previous;
      end
    end

    // Frame-done snapshot against the expected counts of the next delivered frame
    if (!dut.core_sync_reset_n) begin
      done_events_seen = dut.u_egress.frame_done_events;
    end else if (dut.u_egress.frame_done_events != done_events_seen) begin
      int f;
      int ones;
      int zeros;
      int bad;
      done_events_seen = dut.u_egress.frame_done_events;
      if (done_queue.size() == 0) begin
        errors++;
        $display("ERROR cycle %0d: frame done without a delivered frame", previous);
      end else begin
        f = done_queue.pop_front();
        expected_counts(f, ones, zeros, bad);
        if (dut.u_egress.done_ones != 16'(ones) || dut.u_egress.done_zeros != 16'(zeros)
            || dut.u_egress.done_uncorrectable != 16'(bad) || dut.u_egress.done_uncorrectable_flag != (bad != 0)) begin
          errors++;
          $display("ERROR frame %0d counts %0d %0d %0d, expected %0d %0d %0d", f, dut.u_egress.done_ones,
                   dut.u_egress.done_zeros, dut.u_egress.done_uncorrectable, ones, zeros, bad);
        end
        frames_done_seen++;
      end
    end

    // Frame bus: base addresses, write-back requests after each row, stage-one counts
    if (fb_valid && fb_first) begin
      fb_frame = frame_at_start.exists(previous - 2) ? frame_at_start[previous - 2] : -1;
      if (fb_frame >= 0) begin
        frame_base[fb_frame] = int'(fb_address);
      end
    end
    if (fb_valid && fb_frame >= 0 && use_writeback && fb_mode
        && (frames[fb_frame].fate == DELIVER || frames[fb_frame].fate == RESET_LOSS)
        && (dut.fb_col == 10'(ROW_WORDS - 1))) begin
      for (int c = 0; c < ROW_WORDS; c++) begin
        int w;
        w = int'(dut.fb_row) * ROW_WORDS + c;
        if (writeback_word(w)) begin
          logic [31:0] old;
          old = line_word(frames[fb_frame].start + w);
          writeback_queue_address.push_back(13'((frame_base[fb_frame] + w) % RING_WORDS));
          writeback_queue_flip.push_back(writeback_flip(w));
          writeback_queue_old.push_back(old);
          if (writeback_twice(w)) begin
            writeback_queue_address.push_back(13'((frame_base[fb_frame] + w) % RING_WORDS));
            writeback_queue_flip.push_back(writeback_second_flip(w));
            writeback_queue_old.push_back(old ^ writeback_flip(w));
          end
        end
      end
    end
    if (fb_valid && fb_last && fb_mode) begin
      stage_one_due[previous + 300] = 1;
      stage_one_tag_due[previous + 300] = fb_tag;
    end

    // Line
    line_valid <= schedule_valid.exists(cycle);
    line_frame_start <= schedule_valid.exists(cycle) && schedule_start[cycle];
    line_data <= line_word(cycle);
    if (schedule_valid.exists(cycle) && schedule_start[cycle] && first_line_start < 0) begin
      first_line_start = cycle;
    end

    // Corrector stand-in: mask CORRECTION_LATENCY cycles after the readout data view
    rs_fix_mask <= (ro1_valid && !ro1_mode) ? fix_pattern(1'b0, int'(ro1_word)) : 32'h0;
    s2_fix_mask <= (ro1_valid && ro1_mode) ? fix_pattern(1'b1, int'(ro1_word)) : 32'h0;
    rs_uncorrectable_pulse <= ro1_valid && !ro1_mode && ro1_tag && (ro1_word == 12'd1000 || ro1_word == 12'd3000);
    rs_uncorrectable_tag <= ro1_tag;
    if (ro1_valid && ro1_mode && ro1_last) begin
      stage_two_due[previous + 2] = 1;
      stage_two_tag_due[previous + 2] = ro1_tag;
    end
    s2_uncorrectable_pulse <= stage_two_due.exists(cycle);
    s2_uncorrectable_event <= stage_two_due.exists(cycle);
    s2_uncorrectable_tag <= stage_two_due.exists(cycle) ? stage_two_tag_due[cycle] : 1'b0;
    s1_count_valid <= stage_one_due.exists(cycle);
    s1_count_tag <= stage_one_due.exists(cycle) ? stage_one_tag_due[cycle] : 1'b0;
    s1_ones <= 10'd5;
    s1_zeros <= 10'd7;
    s1_uncorrectable <= 8'd3;

    // Write-back stand-in, a flop-output client
    if (wb_valid) begin
      if (wb_ready) begin
        writeback_accepted++;
      end else if (!dut.u_frame_buffer.decode_ready) begin
        writeback_decoding++;
      end else if (!dut.u_frame_buffer.read_slot_free) begin
        writeback_read_wait++;
      end else if (!dut.u_frame_buffer.write_slot_free) begin
        writeback_write_wait++;
      end else begin
        writeback_word_wait++;
      end
    end
    if (wb_valid && wb_ready) begin
      writeback_old_expected.push_back(writeback_queue_old.pop_front());
      writeback_flip_expected.push_back(writeback_queue_flip.pop_front());
      void'(writeback_queue_address.pop_front());
    end
    if (writeback_queue_address.size() > 0) begin
      wb_valid <= 1'b1;
      wb_address <= writeback_queue_address[0];
      wb_flip <= writeback_queue_flip[0];
    end else begin
      wb_valid <= 1'b0;
    end
    if (wb_old_valid) begin
      logic [31:0] old;
      logic [31:0] flip;
      old = writeback_old_expected.pop_front();
      flip = writeback_flip_expected.pop_front();
      if (wb_old_data !== old || wb_old_flip !== flip) begin
        errors++;
        $display("ERROR cycle %0d: write-back old %h flip %h, expected %h %h", previous, wb_old_data, wb_old_flip, old, flip);
      end
    end
  end

  // Frames the bench expects a frame-done for, in order
  task automatic queue_done_frames();
    for (int f = 0; f < frames.size(); f++) begin
      if (frames[f].fate == DELIVER) begin
        done_queue.push_back(f);
      end
    end
  endtask

  // AXI master: drives after a falling edge and samples just after, so the values seen are
  // those the next rising edge takes
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    #1;
    while (!(s_axi_awready && s_axi_wready)) begin
      @(negedge axi_clk);
      #1;
    end
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    #1;
    if (!s_axi_bvalid || s_axi_bresp != 2'b00) begin
      errors++;
      $display("ERROR write %h: no OKAY response in the next cycle", address);
    end
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    #1;
    while (!s_axi_arready) begin
      @(negedge axi_clk);
      #1;
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    #1;
    if (!s_axi_rvalid || s_axi_rresp != 2'b00) begin
      errors++;
      $display("ERROR read %h: no OKAY data in the next cycle", address);
    end
    data = s_axi_rdata;
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value) begin
      errors++;
      $display("ERROR read %h = %h, expected %h", address, data, value);
    end
  endtask

  task automatic wait_core_cycle(input int target);
    while (current_cycle() < target) begin
      @(posedge core_clk);
    end
  endtask

  // No AXI handshake while the register block is in reset
  always @(posedge axi_clk) begin
    if (!dut.axi_reset_n && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      errors++;
      $display("ERROR: AXI ready while in reset");
    end
  end

  task automatic set_mode(input bit mode);
    axi_write(8'h04, {31'd0, mode}, 4'b0001);
  endtask

  // Mode changes are written a few hundred cycles before the frame start they apply to
  int mode_change_cycle[$];
  bit mode_change_value[$];

  task automatic add_mode_frame(input bit mode, input int words, input fate_t fate);
    mode_change_cycle.push_back(build_cycle - 200);
    mode_change_value.push_back(mode);
    add_frame(mode, words, fate);
  endtask

  task automatic run_mode_changes();
    fork
      begin
        for (int k = 0; k < mode_change_cycle.size(); k++) begin
          wait_core_cycle(mode_change_cycle[k]);
          set_mode(mode_change_value[k]);
        end
      end
    join_none
  endtask

  task automatic check_counters();
    expect_read(8'h1C, 32'(expected_delivered));
    expect_read(8'h20, 32'(expected_lost));
    expect_read(8'h24, 32'(expected_dropped));
  endtask

  task automatic finish_traffic();
    int last;
    last = build_cycle + LATENCY_EFEC + 100;
    wait_core_cycle(last);
  endtask

  // Tests
  task automatic test_latency(input bit mode);
    use_writeback = mode;
    add_mode_frame(mode, FRAME_WORDS, DELIVER);
    add_frame(mode, FRAME_WORDS, DELIVER);
    add_frame(mode, FRAME_WORDS, DELIVER);
    idle(37);
    add_frame(mode, FRAME_WORDS, DELIVER);
    build_expectation();
    queue_done_frames();
    run_mode_changes();
    finish_traffic();
    check_counters();
    expect_read(8'h10, 32'(count_of_last(0)));
    expect_read(8'h14, 32'(count_of_last(1)));
    expect_read(8'h18, 32'(count_of_last(2)));
    expect_read(8'h08, 32'h3);
    $display("FIGURE %s_latency_cycles %0d", mode ? "efec" : "gfec", first_client_start - first_line_start);
    if (first_client_start - first_line_start != latency(mode)) begin
      errors++;
    end
  endtask

  function automatic int count_of_last(input int which);
    int ones;
    int zeros;
    int bad;
    int last;
    last = -1;
    for (int f = 0; f < frames.size(); f++) begin
      if (frames[f].fate == DELIVER) begin
        last = f;
      end
    end
    expected_counts(last, ones, zeros, bad);
    return which == 0 ? ones : (which == 1 ? zeros : bad);
  endfunction

  // Early starts, late start, valid drop, idle, hunt words, a GFEC frame cut after its output began
  task automatic test_framing();
    use_writeback = 1'b1;
    hunt_words(50);
    add_mode_frame(1'b1, FRAME_WORDS, DELIVER);
    add_frame(1'b1, 2000, LOST);
    add_frame(1'b1, FRAME_WORDS, DELIVER);
    idle(10);
    hunt_words(3);
    idle(10);
    add_frame(1'b1, FRAME_WORDS, DELIVER);
    add_frame(1'b1, 1500, LOST);
    idle(1);
    hunt_words(30);
    add_frame(1'b1, FRAME_WORDS, DELIVER);
    idle(DROP_WINDOW);
    add_mode_frame(1'b0, 1000, LOST);
    add_frame(1'b0, 3000, CUT_AFTER_OUTPUT);
    add_frame(1'b0, FRAME_WORDS, DELIVER);
    add_frame(1'b0, 2500, CUT_AFTER_OUTPUT);
    idle(5);
    add_frame(1'b0, FRAME_WORDS, DELIVER);
    add_frame(1'b0, 1, LOST);
    add_frame(1'b0, FRAME_WORDS, DELIVER);
    hunt_words(1);
    build_expectation();
    expected_lost += 2;
    queue_done_frames();
    run_mode_changes();
    finish_traffic();
    check_counters();
    expect_read(8'h08, 32'h7);
  endtask

  // EFEC to GFEC inside and at the edge of the drop window, GFEC to EFEC back to back
  task automatic test_mode_change();
    use_writeback = 1'b1;
    add_mode_frame(1'b1, FRAME_WORDS, DELIVER);
    add_mode_frame(1'b0, FRAME_WORDS, DROP);
    add_frame(1'b0, FRAME_WORDS, DELIVER);
    add_mode_frame(1'b1, FRAME_WORDS, DELIVER);
    idle(DROP_WINDOW - 1);
    add_mode_frame(1'b0, FRAME_WORDS, DROP);
    idle(300);
    add_mode_frame(1'b1, FRAME_WORDS, DELIVER);
    idle(DROP_WINDOW);
    add_mode_frame(1'b0, FRAME_WORDS, DELIVER);
    add_mode_frame(1'b1, FRAME_WORDS, DELIVER);
    add_frame(1'b1, FRAME_WORDS, DELIVER);
    build_expectation();
    queue_done_frames();
    run_mode_changes();
    finish_traffic();
    check_counters();
    expect_read(8'h08, 32'hB);
  endtask

  // Register map, byte strobes, W1C, interrupt, collisions
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] old_value;
    int          event_cycle;
    bit          collided;
    bit          snapshot_hit;
    expect_read(8'h00, 32'h0001_0000);
    expect_read(8'h04, 32'h0);
    expect_read(8'h08, 32'h0);
    expect_read(8'h0C, 32'h0);
    expect_read(8'h28, 32'h0);
    expect_read(8'hFC, 32'h0);
    axi_write(8'h00, 32'hFFFF_FFFF, 4'hF);
    expect_read(8'h00, 32'h0001_0000);
    axi_write(8'h04, 32'h1, 4'b1110);
    expect_read(8'h04, 32'h0);
    axi_write(8'h04, 32'hFFFF_FFFF, 4'b0001);
    expect_read(8'h04, 32'h1);
    axi_write(8'h0C, 32'hFFFF_FFF5, 4'b0001);
    expect_read(8'h0C, 32'h5);
    axi_write(8'h10, 32'h1234, 4'hF);
    expect_read(8'h10, 32'h0);
    axi_write(8'h40, 32'h1234, 4'hF);
    axi_write(8'h04, 32'h0, 4'b0001);

    // Lost event by a late start, then interrupt on bit 2
    add_frame(1'b0, FRAME_WORDS, DELIVER);
    hunt_words(1);
    idle(200);
    add_frame(1'b0, FRAME_WORDS, DELIVER);
    hunt_words(1);
    idle(100);
    add_frame(1'b0, FRAME_WORDS, DELIVER);
    add_frame(1'b0, FRAME_WORDS, DELIVER);
    build_expectation();
    expected_lost += 2;
    queue_done_frames();
    wait_core_cycle(frames[0].start + FRAME_WORDS + 20);
    expect_read(8'h08, 32'h4);
    if (!irq) begin
      errors++;
      $display("ERROR: irq low with STATUS bit 2 enabled");
    end
    axi_write(8'h08, 32'h4, 4'b0001);
    expect_read(8'h08, 32'h0);
    if (irq) begin
      errors++;
      $display("ERROR: irq high after clearing STATUS");
    end

    // W1C in the axi_clk cycle that takes the second lost event: the bit stays set. The event
    // counter changes at the start of core cycle line + 2, seen in the axi_clk cycle holding it.
    event_cycle = frames[1].start + FRAME_WORDS + 2;
    wait_core_cycle(event_cycle - (event_cycle % 2));
    fork
      axi_write(8'h08, 32'hF, 4'b0001);
      begin
        collided = 1'b0;
        repeat (3) begin
          @(negedge axi_clk);
          #2;
          if (dut.u_regs.status_clear_strobe && dut.u_regs.status_set[2]) begin
            collided = 1'b1;
          end
        end
      end
    join
    axi_read(8'h08, data);
    if (!collided || data[2] !== 1'b1) begin
      errors++;
      $display("ERROR: W1C and lost event in one cycle: collided %b, STATUS %h", collided, data);
    end

    // Reads of CORRECTED_ONES back to back until one is taken in the cycle of a snapshot update
    snapshot_hit = 1'b0;
    for (int f = 1; f < 4 && !snapshot_hit; f++) begin
      int done_cycle;
      done_cycle = frames[f].start + FRAME_WORDS - 1 + LATENCY_GFEC;
      wait_core_cycle(done_cycle - 10 + (f == 2 ? 2 : 0));
      axi_read(8'h10, old_value);
      repeat (12) begin
        bit updating;
        @(negedge axi_clk);
        s_axi_araddr = 8'h10;
        s_axi_arvalid = 1'b1;
        #1;
        while (!s_axi_arready) begin
          @(negedge axi_clk);
          #1;
        end
        updating = dut.u_regs.frame_done_new != 2'd0;
        @(negedge axi_clk);
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        #1;
        if (updating) begin
          snapshot_hit = 1'b1;
          if (s_axi_rdata !== old_value) begin
            errors++;
            $display("ERROR: read in the snapshot update cycle gave %h, expected the old %h", s_axi_rdata, old_value);
          end
        end
        @(negedge axi_clk);
        s_axi_rready = 1'b0;
      end
    end
    if (!snapshot_hit) begin
      errors++;
      $display("ERROR: no read met a snapshot update");
    end
    finish_traffic();
    check_counters();

    // Read and write of one address in one cycle
    @(negedge axi_clk);
    s_axi_araddr = 8'h0C;
    s_axi_arvalid = 1'b1;
    s_axi_awaddr = 8'h0C;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'hA;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    #1;
    if (!(s_axi_arready && s_axi_awready && s_axi_wready)) begin
      errors++;
      $display("ERROR: simultaneous read and write not taken together");
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    #1;
    if (s_axi_rdata !== 32'h5 || !s_axi_bvalid) begin
      errors++;
      $display("ERROR: read in the write cycle returned %h, expected the old 5", s_axi_rdata);
    end
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    expect_read(8'h0C, 32'hA);
  endtask

  // Requests are driven after a falling edge and taken by the next rising edge (request cycle t);
  // data is sampled after the falling edge of cycle t + LIST_READ_LATENCY
  task automatic test_list_ram();
    for (int k = 0; k < 8; k++) begin
      @(negedge core_clk);
      efec_wr_enable = 1'b1;
      efec_wr_address = 8'(k);
      efec_wr_data = 32'hE000_0000 + 32'(k);
    end
    for (int k = 0; k < 8 + LIST_READ_LATENCY; k++) begin
      @(negedge core_clk);
      #1;
      if (k >= LIST_READ_LATENCY) begin
        check_list(efec_rda_data, 32'hE000_0000 + 32'(k - LIST_READ_LATENCY));
        check_list(efec_rdb_data, 32'hE000_0000 + 32'(7 - (k - LIST_READ_LATENCY)));
      end
      efec_wr_enable = 1'b0;
      efec_rda_enable = k < 8;
      efec_rda_address = 8'(k);
      efec_rdb_enable = k < 8;
      efec_rdb_address = 8'(7 - k);
    end
    repeat (4) @(negedge core_clk);
    efec_rda_enable = 1'b0;
    efec_rdb_enable = 1'b0;
    gfec_wr_enable = 1'b1;
    gfec_wr_address = 8'd200;
    gfec_wr_data = 32'h600D_F00D;
    @(negedge core_clk);
    gfec_wr_enable = 1'b0;
    gfec_rdb_enable = 1'b1;
    gfec_rdb_address = 8'd200;
    @(negedge core_clk);
    gfec_rdb_enable = 1'b0;
    gfec_rda_enable = 1'b1;
    gfec_rda_address = 8'd3;
    @(negedge core_clk);
    gfec_rda_enable = 1'b0;
    #1;
    check_list(gfec_rdb_data, 32'h600D_F00D);
    @(negedge core_clk);
    #1;
    check_list(gfec_rda_data, 32'hE000_0003);
  endtask

  task automatic check_list(input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      errors++;
      $display("ERROR list RAM read %h, expected %h", value, expected);
    end
  endtask

  // Core reset alone in mid-traffic, with register access during it and a frame start in the
  // first cycle the ingress is out of reset
  task automatic test_core_reset();
    logic [31:0] delivered;
    use_writeback = 1'b1;
    add_mode_frame(1'b1, FRAME_WORDS, DELIVER);
    add_frame(1'b1, FRAME_WORDS, DELIVER);
    add_frame(1'b1, FRAME_WORDS, DELIVER);
    add_frame(1'b1, FRAME_WORDS, RESET_LOSS);
    add_frame(1'b1, FRAME_WORDS, RESET_LOSS);
    add_frame(1'b1, FRAME_WORDS, DELIVER);
    add_frame(1'b1, FRAME_WORDS, DELIVER);
    core_reset_cycle = frames[4].start + 1000;
    core_release_cycle = frames[5].start - 2;
    build_expectation();
    queue_done_frames();
    run_mode_changes();
    fork
      begin
        wait_core_cycle(core_reset_cycle);
        #3;
        core_rst_n = 1'b0;
        wait_core_cycle(core_release_cycle);
        #2;
        core_rst_n = 1'b1;
      end
    join_none
    wait_core_cycle(core_reset_cycle + 10);
    axi_read(8'h1C, delivered);
    if (delivered != 32'd3) begin
      errors++;
      $display("ERROR: %0d frames delivered before the core reset, expected 3", delivered);
    end
    expect_read(8'h04, 32'h1);
    finish_traffic();
    check_counters();
  endtask

  // AXI reset alone in mid-traffic: registers to defaults, mode back to GFEC at the next start
  task automatic test_axi_reset();
    int reset_cycle;
    int ready_wait;
    use_writeback = 1'b1;
    add_mode_frame(1'b1, FRAME_WORDS, DELIVER);
    add_frame(1'b1, FRAME_WORDS, DELIVER);
    add_frame(1'b1, FRAME_WORDS, DELIVER);
    reset_cycle = frames[2].start + 500;
    idle(DROP_WINDOW + 1);
    add_frame(1'b0, FRAME_WORDS, DELIVER);
    add_frame(1'b0, FRAME_WORDS, DELIVER);
    build_expectation();
    queue_done_frames();
    run_mode_changes();
    wait_core_cycle(reset_cycle);
    #5;
    axi_rst_n = 1'b0;
    @(negedge axi_clk);
    s_axi_araddr = 8'h04;
    s_axi_arvalid = 1'b1;
    repeat (5) @(posedge axi_clk);
    #4;
    axi_rst_n = 1'b1;
    ready_wait = 0;
    @(negedge axi_clk);
    #1;
    while (!s_axi_arready) begin
      ready_wait++;
      @(negedge axi_clk);
      #1;
    end
    $display("AXI ready %0d falling edges after the reset release", ready_wait + 1);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    #1;
    if (s_axi_rdata !== 32'h0 || !s_axi_rvalid) begin
      errors++;
      $display("ERROR: CONTROL after AXI reset %h", s_axi_rdata);
    end
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
    expect_read(8'h1C, 32'h0);
    finish_traffic();
    expected_delivered = 4;
    expect_read(8'h1C, 32'(expected_delivered));
  endtask

  // Negative check: accept a write-back whose port 0 read is taken, the port assertion must fire
  task automatic test_port_assertion();
    use_writeback = 1'b1;
    force dut.u_frame_buffer.read_slot_free = 1'b1;
    add_mode_frame(1'b1, FRAME_WORDS, DELIVER);
    add_frame(1'b1, FRAME_WORDS, DELIVER);
    add_frame(1'b1, FRAME_WORDS, DELIVER);
    build_expectation();
    queue_done_frames();
    run_mode_changes();
    finish_traffic();
  endtask

  initial begin
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    line_valid = 1'b0;
    line_frame_start = 1'b0;
    line_data = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    wb_valid = 1'b0;
    wb_address = '0;
    wb_flip = '0;
    gfec_wr_enable = 1'b0;
    gfec_wr_address = '0;
    gfec_wr_data = '0;
    gfec_rda_enable = 1'b0;
    gfec_rda_address = '0;
    gfec_rdb_enable = 1'b0;
    gfec_rdb_address = '0;
    efec_wr_enable = 1'b0;
    efec_wr_address = '0;
    efec_wr_data = '0;
    efec_rda_enable = 1'b0;
    efec_rda_address = '0;
    efec_rdb_enable = 1'b0;
    efec_rdb_address = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "latency_gfec";
    end
    inject_error = $test$plusargs("inject_error");
    repeat (3) @(posedge axi_clk);
    #3;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);
    case (test_name)
      "latency_gfec": test_latency(1'b0);
      "latency_efec": test_latency(1'b1);
      "framing": test_framing();
      "mode_change": test_mode_change();
      "axi": test_axi();
      "list_ram": test_list_ram();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "port_assertion": test_port_assertion();
      default: begin
        errors++;
        $display("ERROR: unknown test %s", test_name);
      end
    endcase
    if (writeback_accepted > 0) begin
      $display("write-back: %0d accepted; waiting cycles: %0d decode, %0d read slot, %0d write slot, %0d word in flight",
               writeback_accepted, writeback_decoding, writeback_read_wait, writeback_write_wait, writeback_word_wait);
    end
    if (writeback_queue_address.size() != 0) begin
      errors++;
      $display("ERROR: %0d write-back requests never accepted", writeback_queue_address.size());
    end
    if (done_queue.size() != 0) begin
      errors++;
      $display("ERROR: %0d delivered frames gave no frame-done event", done_queue.size());
    end
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
    $finish;
  end

endmodule
