// EFEC stage one: bch_row_syndrome, bch_solver, bch_row_search and bch_row_corrector on a stream
// of encoded frames with injected errors. A frame-buffer model takes the write-backs and returns
// the old words. +stall: 0 never stalls, 1 blocks the macros of the line write and the readout,
// 2 stalls half the cycles at random, 3 adds stalls of 50 to 300 cycles, 4 is 1 plus a cycle to
// decode each new address. Checked: the buffer
// contents after each row, the s1_fix stream and its row-3 deadline, the per-frame counts and
// their deadline, and aborts.
module tb_efec1;
  import efec1_reference_pkg::*;

  localparam int ROW_WORDS = 1020;
  localparam int FRAME_WORDS = 4080;
  localparam int RING_WORDS = 4608;
  localparam int LATENCY_EFEC = 4544;
  localparam int STAGE_TWO_SOLVE_START = 400;

  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #5 clock = ~clock;

  // Frame bus
  logic        fb_valid = 1'b0;
  logic [31:0] fb_data = '0;
  logic [1:0]  fb_row = '0;
  logic [9:0]  fb_col = '0;
  logic [11:0] fb_word = '0;
  logic        fb_first = 1'b0;
  logic        fb_last = 1'b0;
  logic        fb_mode = 1'b0;
  logic        fb_tag = 1'b0;
  logic [12:0] fb_address = '0;
  logic        frame_abort = 1'b0;
  logic        abort_tag = 1'b0;
  logic [11:0] abort_word = '0;

  // Units
  logic          row_solve_valid;
  logic [9:0]    row_solve_s1;
  logic [9:0]    row_solve_s3;
  logic [9:0]    row_solve_s5;
  logic [7:0]    row_solve_id;
  logic          row_valid;
  logic [1:0]    row_number;
  logic          row_tag;
  logic [12:0]   row_address;
  logic          sigma_valid;
  logic [9:0]    sigma1;
  logic [9:0]    sigma2;
  logic [9:0]    sigma3;
  logic [1:0]    sigma_degree;
  logic [7:0]    sigma_id;
  logic          search_live;
  logic [1:0]    search_row;
  logic          search_tag;
  logic [12:0]   search_address;
  logic [31:0]   lane_done;
  logic [31:0]   lane_release;
  logic [95:0]   root_valid;
  logic [959:0]  root_position;
  logic          wb_valid;
  logic [12:0]   wb_address;
  logic [31:0]   wb_flip;
  logic          wb_ready = 1'b0;
  logic          wb_old_valid = 1'b0;
  logic [31:0]   wb_old_data = '0;
  logic [31:0]   wb_old_flip = '0;
  logic          s1_fix_valid;
  logic [1:0]    s1_fix_row;
  logic [9:0]    s1_fix_col;
  logic [4:0]    s1_fix_bit;
  logic          s1_fix_tag;
  logic          s1_count_valid;
  logic          s1_count_tag;
  logic [9:0]    s1_ones;
  logic [9:0]    s1_zeros;
  logic [7:0]    s1_uncorrectable;

  fecrx_bch_row_syndrome syndrome (
    .clock, .reset_n,
    .fb_valid, .fb_data, .fb_row, .fb_col, .fb_mode, .fb_tag, .fb_address,
    .frame_abort, .abort_tag,
    .row_solve_valid, .row_solve_s1, .row_solve_s3, .row_solve_s5, .row_solve_id,
    .row_valid, .row_number, .row_tag, .row_address
  );

  fecrx_bch_solver solver (
    .clock, .reset_n,
    .row_solve_valid, .row_solve_s1, .row_solve_s3, .row_solve_s5, .row_solve_id,
    .frame_solve_valid(1'b0), .frame_solve_s1(10'd0), .frame_solve_s3(10'd0), .frame_solve_s5(10'd0),
    .frame_solve_id(8'd0),
    .sigma_valid, .sigma1, .sigma2, .sigma3, .sigma_degree, .sigma_id
  );

  fecrx_bch_row_search search (
    .clock, .reset_n,
    .row_valid, .row_number, .row_tag, .row_address,
    .sigma_valid, .sigma1, .sigma2, .sigma3, .sigma_degree, .sigma_id,
    .frame_abort, .abort_tag,
    .search_live, .search_row, .search_tag, .search_address,
    .lane_done, .lane_release, .root_valid, .root_position
  );

  fecrx_bch_row_corrector corrector (
    .clock, .reset_n,
    .row_valid, .frame_abort, .abort_tag,
    .search_live, .search_row, .search_tag, .search_address,
    .lane_done, .lane_release, .root_valid, .root_position,
    .wb_valid, .wb_address, .wb_flip, .wb_ready, .wb_old_valid, .wb_old_data, .wb_old_flip,
    .s1_fix_valid, .s1_fix_row, .s1_fix_col, .s1_fix_bit, .s1_fix_tag,
    .s1_count_valid, .s1_count_tag, .s1_ones, .s1_zeros, .s1_uncorrectable
  );

  // Frame plan
  typedef enum int {CLEAN, RANDOM, FOUR_ERRORS, ADJACENT, WHOLE_WORDS, WHOLE_WORDS_LAST, DISTINCT_WORDS, HEAVY} kind_t;

  typedef struct {
    bit    efec;
    kind_t kind;
    int    abort_at;        // words delivered before the cut, -1 for a whole frame
    int    base;
    bit    tag;
    int    start_cycle;
    int    row_end_cycle[4];
    int    abort_cycle;
    int    ones;
    int    zeros;
    int    uncorrectable;
    int    reports;
    int    fixes;
    int    last_fix_cycle[4];
  } frame_t;

  frame_t frames[$];
  logic [31:0] received[][];
  logic [31:0] expected_fix[][];
  logic [31:0] fix_seen[][];
  int injected_errors[][][][$];   // frame, row, lane: word numbers

  int cycle = 0;
  int failures = 0;
  int stall_mode = 0;
  logic [31:0] memory [RING_WORDS];
  int write_pointer = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    failures++;
    if (failures <= 30) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Frame contents
  function automatic void add_error(int f, int row, int lane, int word);
    foreach (injected_errors[f][row][lane][k]) begin
      if (injected_errors[f][row][lane][k] == word) begin
        return;
      end
    end
    injected_errors[f][row][lane].push_back(word);
  endfunction

  function automatic void build_frame(int f);
    logic [31:0] sent [FRAME_WORDS];
    logic data [990];
    logic [29:0] parity;
    received[f] = new[FRAME_WORDS];
    expected_fix[f] = new[FRAME_WORDS];
    fix_seen[f] = new[FRAME_WORDS];
    injected_errors[f] = new[4];
    for (int row = 0; row < 4; row++) begin
      injected_errors[f][row] = new[32];
      for (int c = 0; c < 990; c++) begin
        sent[ROW_WORDS * row + c] = $urandom();
      end
      for (int lane = 0; lane < 32; lane++) begin
        for (int c = 0; c < 990; c++) begin
          data[c] = sent[ROW_WORDS * row + c][lane];
        end
        parity = lane_parity(data);
        for (int k = 0; k < 30; k++) begin
          sent[ROW_WORDS * row + 1019 - k][lane] = parity[k];
        end
      end
    end

    // Errors
    for (int row = 0; row < 4; row++) begin
      for (int lane = 0; lane < 32; lane++) begin
        int count;
        case (frames[f].kind)
          RANDOM: count = $urandom_range(3);
          FOUR_ERRORS: count = (lane % 3 == 0) ? 4 : $urandom_range(3);
          HEAVY: count = (lane % 7 == 0) ? 4 + $urandom_range(2) : 3;
          default: count = 0;
        endcase
        while (injected_errors[f][row][lane].size() < count) begin
          add_error(f, row, lane, $urandom_range(ROW_WORDS - 1));
        end
      end
    end
    if (frames[f].kind == ADJACENT) begin
      for (int row = 0; row < 4; row++) begin
        add_error(f, row, 5, 100);
        add_error(f, row, 4, 100);
      end
      // the same word in different slots of two lanes, and three lanes on two shared words
      add_error(f, 1, 9, 40);
      add_error(f, 1, 9, 700);
      add_error(f, 1, 10, 700);
      add_error(f, 2, 20, 3);
      add_error(f, 2, 20, 4);
      add_error(f, 2, 21, 4);
      add_error(f, 2, 22, 3);
      add_error(f, 2, 22, 4);
      add_error(f, 2, 22, 5);
    end
    if (frames[f].kind == WHOLE_WORDS || frames[f].kind == WHOLE_WORDS_LAST) begin
      int a;
      a = (frames[f].kind == WHOLE_WORDS) ? 200 + $urandom_range(600) : 1013;
      for (int lane = 0; lane < 32; lane++) begin
        add_error(f, 3, lane, a);
        add_error(f, 3, lane, a + 3);
        add_error(f, 3, lane, a + 6);
      end
    end
    if (frames[f].kind == DISTINCT_WORDS) begin
      for (int row = 0; row < 4; row++) begin
        for (int lane = 0; lane < 32; lane++) begin
          add_error(f, row, lane, 1019 - lane);
          add_error(f, row, lane, 1019 - 32 - lane);
          add_error(f, row, lane, 1019 - 64 - lane);
        end
      end
    end
    for (int w = 0; w < FRAME_WORDS; w++) begin
      received[f][w] = sent[w];
    end
    if (frames[f].efec) begin
      for (int row = 0; row < 4; row++) begin
        for (int lane = 0; lane < 32; lane++) begin
          foreach (injected_errors[f][row][lane][k]) begin
            received[f][ROW_WORDS * row + injected_errors[f][row][lane][k]][lane] ^= 1'b1;
          end
        end
      end
    end
  endfunction

  // Reference decoding of every lane, from the received words
  function automatic void decode_frame(int f);
    frames[f].ones = 0;
    frames[f].zeros = 0;
    frames[f].uncorrectable = 0;
    for (int w = 0; w < FRAME_WORDS; w++) begin
      expected_fix[f][w] = '0;
      fix_seen[f][w] = '0;
    end
    if (!frames[f].efec) begin
      return;
    end
    for (int row = 0; row < 4; row++) begin
      for (int lane = 0; lane < 32; lane++) begin
        int s1;
        int s3;
        int s5;
        int g1;
        int g2;
        int g3;
        int degree;
        int roots[$];
        s1 = 0;
        s3 = 0;
        s5 = 0;
        for (int c = 0; c < ROW_WORDS; c++) begin
          if (received[f][ROW_WORDS * row + c][lane]) begin
            s1 ^= alpha_power(1019 - c);
            s3 ^= alpha_power(3 * (1019 - c));
            s5 ^= alpha_power(5 * (1019 - c));
          end
        end
        closed_form_solve(s1, s3, s5, g1, g2, g3, degree);
        for (int c = 0; c < ROW_WORDS; c++) begin
          if (evaluate_at_degree(g1, g2, g3, 1019 - c) == 0) begin
            roots.push_back(c);
          end
        end
        if (roots.size() == degree) begin
          foreach (roots[k]) begin
            expected_fix[f][ROW_WORDS * row + roots[k]][lane] = 1'b1;
            if (received[f][ROW_WORDS * row + roots[k]][lane]) begin
              frames[f].ones++;
            end else begin
              frames[f].zeros++;
            end
          end
        end else begin
          frames[f].uncorrectable++;
        end
        // The reference must find exactly the injected errors when there are at most three
        if (injected_errors[f][row][lane].size() <= 3) begin
          bit agree;
          agree = roots.size() == injected_errors[f][row][lane].size() && roots.size() == degree;
          foreach (injected_errors[f][row][lane][k]) begin
            if (!expected_fix[f][ROW_WORDS * row + injected_errors[f][row][lane][k]][lane]) begin
              agree = 1'b0;
            end
          end
          if (!agree) begin
            $fatal(1, "reference decode disagrees with the injected errors: frame %0d row %0d lane %0d", f, row, lane);
          end
        end
      end
    end
  endfunction

  // The newest frame of that tag that has finished a row; an early cut can start the next frame of
  // the same tag while the older one is still releasing
  function automatic int frame_by_tag(bit tag);
    for (int f = frames.size() - 1; f >= 0; f--) begin
      if (frames[f].tag == tag && frames[f].row_end_cycle[0] >= 0 && frames[f].row_end_cycle[0] < cycle) begin
        return f;
      end
    end
    return -1;
  endfunction

  // Frame-buffer model: line writes, read-modify-write with the old word returned two cycles later
  int accepted_address[3] = '{-1, -1, -1};
  int stall_left = 0;
  logic        return_valid [2];
  logic [31:0] return_data [2];
  logic [31:0] return_flip [2];
  int          return_address [2];

  initial begin
    for (int k = 0; k < 2; k++) begin
      return_valid[k] = 1'b0;
    end
  end

  always @(negedge clock) begin
    case (stall_mode)
      0: wb_ready = 1'b1;
      1: begin
        int macro;
        int line_macro;
        int read_macro;
        macro = int'(wb_address) % 9;
        line_macro = (write_pointer + 2) % RING_WORDS % 9;
        read_macro = (write_pointer + RING_WORDS - LATENCY_EFEC) % RING_WORDS % 9;
        wb_ready = (macro != line_macro) && (macro != read_macro);
      end
      2: wb_ready = $urandom_range(1) == 1;
      4: begin
        int macro;
        int line_macro;
        int read_macro;
        macro = int'(wb_address) % 9;
        line_macro = (write_pointer + 2) % RING_WORDS % 9;
        read_macro = (write_pointer + RING_WORDS - LATENCY_EFEC) % RING_WORDS % 9;
        wb_ready = (macro != line_macro) && (macro != read_macro) && (int'(wb_address) == decoded_address);
      end
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          wb_ready = 1'b0;
        end else begin
          wb_ready = $urandom_range(3) != 0;
          if ($urandom_range(400) == 0) begin
            stall_left = 50 + $urandom_range(250);
          end
        end
      end
    endcase
  end

  // mode 4 also takes a request only once its address has been held for a cycle, as a buffer that
  // decodes the macro in a register would
  int decoded_address = -1;

  always @(posedge clock) begin
    decoded_address <= wb_valid ? int'(wb_address) : -1;
  end

  always @(posedge clock) begin
    // write of the request accepted two cycles ago
    if (return_valid[1]) begin
      memory[return_address[1]] = return_data[1] ^ return_flip[1];
    end
    wb_old_valid <= return_valid[1];
    wb_old_data <= return_data[1];
    wb_old_flip <= return_flip[1];
    return_valid[1] = return_valid[0];
    return_data[1] = return_data[0];
    return_flip[1] = return_flip[0];
    return_address[1] = return_address[0];
    return_valid[0] = 1'b0;
    accepted_address[2] = accepted_address[1];
    accepted_address[1] = accepted_address[0];
    accepted_address[0] = -1;
    if (reset_n && wb_valid && wb_ready) begin
      if (int'(wb_address) == accepted_address[1] || int'(wb_address) == accepted_address[2]) begin
        fail($sformatf("write-back of word %0d overlaps an earlier one", wb_address));
      end
      if (wb_flip == '0) begin
        fail("write-back with an empty flip mask");
      end
      return_valid[0] = 1'b1;
      return_data[0] = memory[wb_address];
      return_flip[0] = wb_flip;
      return_address[0] = int'(wb_address);
      accepted_address[0] = int'(wb_address);
      foreach (frames[f]) begin
        if (frames[f].abort_at >= 0 && frames[f].abort_cycle >= 0 && cycle > frames[f].abort_cycle) begin
          int offset;
          offset = (int'(wb_address) - frames[f].base + RING_WORDS) % RING_WORDS;
          if (offset < frames[f].abort_at && cycle < frames[f].abort_cycle + 2000) begin
            fail($sformatf("write-back into aborted frame %0d after the abort", f));
          end
        end
      end
    end
    if (fb_valid) begin
      memory[fb_address] = fb_data;
    end
  end

  // s1_fix stream
  always @(posedge clock) begin
    if (reset_n && s1_fix_valid) begin
      int f;
      int w;
      f = frame_by_tag(s1_fix_tag);
      w = ROW_WORDS * int'(s1_fix_row) + int'(s1_fix_col);
      if (f < 0 || !frames[f].efec) begin
        fail("s1_fix for no EFEC frame");
      end else if (frames[f].abort_at >= 0 && frames[f].abort_cycle >= 0 && cycle > frames[f].abort_cycle) begin
        fail($sformatf("s1_fix of aborted frame %0d after the abort", f));
      end else if (s1_fix_col >= 10'(ROW_WORDS)) begin
        fail($sformatf("s1_fix column %0d", s1_fix_col));
      end else begin
        if (!expected_fix[f][w][s1_fix_bit]) begin
          fail($sformatf("unexpected s1_fix frame %0d row %0d col %0d bit %0d", f, s1_fix_row, s1_fix_col, s1_fix_bit));
        end
        if (fix_seen[f][w][s1_fix_bit]) begin
          fail($sformatf("repeated s1_fix frame %0d row %0d col %0d bit %0d", f, s1_fix_row, s1_fix_col, s1_fix_bit));
        end
        fix_seen[f][w][s1_fix_bit] = 1'b1;
        frames[f].fixes++;
        frames[f].last_fix_cycle[s1_fix_row] = cycle;
      end
    end
  end

  // Counts
  int latest_fix_offset = 0;
  int latest_count_offset = 0;

  always @(posedge clock) begin
    if (reset_n && s1_count_valid) begin
      int f;
      f = frame_by_tag(s1_count_tag);
      if (f < 0 || !frames[f].efec || frames[f].abort_at >= 0) begin
        fail("s1_count for no whole EFEC frame");
      end else begin
        frames[f].reports++;
        if (int'(s1_ones) != frames[f].ones || int'(s1_zeros) != frames[f].zeros || int'(s1_uncorrectable) != frames[f].uncorrectable) begin
          fail($sformatf("frame %0d counts ones %0d zeros %0d uncorrectable %0d, expected %0d %0d %0d", f,
                         s1_ones, s1_zeros, s1_uncorrectable, frames[f].ones, frames[f].zeros, frames[f].uncorrectable));
        end
        if (cycle - frames[f].row_end_cycle[3] > latest_count_offset) begin
          latest_count_offset = cycle - frames[f].row_end_cycle[3];
        end
        // The report waits for the last old word, so only the buffer-like stall patterns are held
        // to the deadline
        if (cycle - frames[f].row_end_cycle[3] >= ROW_WORDS && stall_mode < 2) begin
          fail($sformatf("frame %0d counts %0d cycles after fb_last", f, cycle - frames[f].row_end_cycle[3]));
        end
      end
    end
  end

  // Row checks, one row time after the row's last word
  task automatic check_row(int f, int row);
    int errors;
    errors = 0;
    for (int c = 0; c < ROW_WORDS; c++) begin
      int w;
      int address;
      w = ROW_WORDS * row + c;
      address = (frames[f].base + w) % RING_WORDS;
      if (memory[address] !== (received[f][w] ^ expected_fix[f][w])) begin
        errors++;
        if (errors <= 3) begin
          fail($sformatf("frame %0d row %0d word %0d in the buffer %08x, expected %08x (received %08x)", f, row, c,
                         memory[address], received[f][w] ^ expected_fix[f][w], received[f][w]));
        end
      end
      if (fix_seen[f][w] !== expected_fix[f][w]) begin
        errors++;
        if (errors <= 3) begin
          fail($sformatf("frame %0d row %0d word %0d s1_fix bits %08x, expected %08x", f, row, c, fix_seen[f][w], expected_fix[f][w]));
        end
      end
    end
    if (row == 3 && frames[f].efec) begin
      int offset;
      offset = frames[f].last_fix_cycle[3] - frames[f].row_end_cycle[3];
      if (frames[f].last_fix_cycle[3] >= 0 && offset > latest_fix_offset) begin
        latest_fix_offset = offset;
      end
      if (frames[f].last_fix_cycle[3] >= 0 && offset > STAGE_TWO_SOLVE_START - 8) begin
        fail($sformatf("frame %0d row 3 releases end %0d cycles after fb_last", f, offset));
      end
    end
  endtask

  // Stream
  task automatic send_frame(int f);
    frames[f].tag = (f == 0) ? 1'b0 : ~frames[f - 1].tag;
    for (int row = 0; row < 4; row++) begin
      frames[f].row_end_cycle[row] = -1;
    end
    frames[f].base = write_pointer;
    frames[f].start_cycle = cycle + 1;
    frames[f].abort_cycle = -1;
    for (int w = 0; w < FRAME_WORDS; w++) begin
      if (frames[f].abort_at >= 0 && w == frames[f].abort_at) begin
        break;
      end
      @(negedge clock);
      fb_valid = 1'b1;
      fb_data = received[f][w];
      fb_row = 2'(w / ROW_WORDS);
      fb_col = 10'(w % ROW_WORDS);
      fb_word = 12'(w);
      fb_first = w == 0;
      fb_last = w == FRAME_WORDS - 1;
      fb_mode = frames[f].efec;
      fb_tag = frames[f].tag;
      fb_address = 13'(write_pointer);
      write_pointer = (write_pointer + 1) % RING_WORDS;
      if (w % ROW_WORDS == ROW_WORDS - 1) begin
        frames[f].row_end_cycle[w / ROW_WORDS] = cycle + 1;
      end
    end
    if (frames[f].abort_at >= 0) begin
      @(negedge clock);
      fb_valid = 1'b0;
      fb_first = 1'b0;
      fb_last = 1'b0;
      fb_address = 13'(write_pointer);
      write_pointer = (write_pointer + 1) % RING_WORDS;
      frame_abort = 1'b1;
      abort_tag = frames[f].tag;
      abort_word = 12'(frames[f].abort_at);
      frames[f].abort_cycle = cycle + 1;
      repeat (6) begin
        @(negedge clock);
        frame_abort = 1'b0;
        fb_address = 13'(write_pointer);
        write_pointer = (write_pointer + 1) % RING_WORDS;
      end
    end
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      @(negedge clock);
      fb_valid = 1'b0;
      fb_first = 1'b0;
      fb_last = 1'b0;
      fb_address = 13'(write_pointer);
      write_pointer = (write_pointer + 1) % RING_WORDS;
    end
  endtask

  function automatic void plan(bit efec, kind_t kind, int abort_at);
    frame_t frame;
    frame.efec = efec;
    frame.kind = kind;
    frame.abort_at = abort_at;
    frame.reports = 0;
    frame.fixes = 0;
    frame.abort_cycle = -1;
    for (int row = 0; row < 4; row++) begin
      frame.row_end_cycle[row] = -1;
      frame.last_fix_cycle[row] = -1;
    end
    frames.push_back(frame);
  endfunction

  // Row checks run beside the stream
  initial begin
    int next_frame;
    int next_row;
    next_frame = 0;
    next_row = 0;
    forever begin
      @(posedge clock);
      if (next_frame < frames.size() && frames[next_frame].row_end_cycle[next_row] >= 0
          && cycle == frames[next_frame].row_end_cycle[next_row] + ROW_WORDS) begin
        if (frames[next_frame].abort_at < 0) begin
          check_row(next_frame, next_row);
        end
        next_row++;
      end
      if (next_frame < frames.size() && (next_row == 4 || (frames[next_frame].abort_at >= 0 && frames[next_frame].abort_cycle >= 0
          && (next_row * ROW_WORDS + ROW_WORDS > frames[next_frame].abort_at)))) begin
        next_frame++;
        next_row = 0;
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_mode)) begin
      stall_mode = 0;
    end
    void'($urandom(seed));
    initialize();
    for (int k = 0; k < RING_WORDS; k++) begin
      memory[k] = '0;
    end

    plan(1'b1, CLEAN, -1);
    plan(1'b1, RANDOM, -1);
    plan(1'b1, FOUR_ERRORS, -1);
    plan(1'b1, ADJACENT, -1);
    plan(1'b1, WHOLE_WORDS, -1);
    plan(1'b1, WHOLE_WORDS_LAST, -1);
    plan(1'b1, DISTINCT_WORDS, -1);
    plan(1'b0, RANDOM, -1);
    plan(1'b1, HEAVY, -1);
    plan(1'b1, HEAVY, 2330);
    plan(1'b1, RANDOM, -1);
    plan(1'b1, RANDOM, 300);
    plan(1'b1, FOUR_ERRORS, -1);
    plan(1'b1, HEAVY, -1);
    received = new[frames.size()];
    expected_fix = new[frames.size()];
    fix_seen = new[frames.size()];
    injected_errors = new[frames.size()];
    foreach (frames[f]) begin
      build_frame(f);
      decode_frame(f);
    end

    repeat (3) @(posedge clock);
    reset_n = 1'b1;
    idle_cycles(5);
    foreach (frames[f]) begin
      send_frame(f);
    end
    idle_cycles(ROW_WORDS + 200);

    foreach (frames[f]) begin
      int expected_reports;
      expected_reports = (frames[f].efec && frames[f].abort_at < 0) ? 1 : 0;
      if (frames[f].reports != expected_reports) begin
        fail($sformatf("frame %0d reported its counts %0d times", f, frames[f].reports));
      end
      $display("frame %0d %s kind %0d%s: fixes %0d ones %0d zeros %0d uncorrectable %0d, row 3 releases end +%0d",
               f, frames[f].efec ? "EFEC" : "GFEC", frames[f].kind,
               frames[f].abort_at >= 0 ? $sformatf(" cut at %0d", frames[f].abort_at) : "",
               frames[f].fixes, frames[f].ones, frames[f].zeros, frames[f].uncorrectable,
               frames[f].last_fix_cycle[3] - frames[f].row_end_cycle[3]);
    end
    $display("stall mode %0d: latest row-3 release +%0d, latest count report +%0d cycles after fb_last",
             stall_mode, latest_fix_offset, latest_count_offset);
    if (failures == 0) begin
      $display("PASS tb_efec1 stall %0d seed %0d", stall_mode, seed);
    end else begin
      $display("FAIL tb_efec1 stall %0d seed %0d: %0d failures", stall_mode, seed, failures);
    end
    $finish;
  end

endmodule
