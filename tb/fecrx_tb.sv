`timescale 1ns/1ps

// Self-checking top-level testbench of fecrx
module fecrx_tb;

  import fecrx_tb_codes::*;
  import fecrx_tb_schedule::*;

  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic line_valid;
  logic line_frame_start;
  logic [31:0] line_data;
  logic client_valid;
  logic client_frame_start;
  logic [31:0] client_data;
  logic [7:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [7:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic irq;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  fecrx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .line_valid(line_valid),
    .line_frame_start(line_frame_start),
    .line_data(line_data),
    .client_valid(client_valid),
    .client_frame_start(client_frame_start),
    .client_data(client_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns;
  real drive_ns;
  real sample_ns;
  int cycle;
  int axi_cycle;
  // axi_clk cycle of the last AXI reset release; the slave is ready from AXI_READY_CYCLE cycles later
  int axi_release_cycle = -100;
  localparam int AXI_READY_CYCLE = 3;
  bit built;
  bit axi_done;
  string test_name;
  int seed;

  int error_count;
  string first_error;
  int words_checked;
  int reads_checked;
  int reads_unsure;

  // client starts seen, for the figures
  int starts_seen;
  int start_frame[64];
  int start_cycle[64];
  int start_words[64];
  int words_seen;
  int gfec_latency;
  int efec_latency;

  function automatic void finish_run();
    $display("checked %0d client words, %0d register reads (%0d partly unchecked)", words_checked, reads_checked, reads_unsure);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = $sformatf("cycle %0d: %s", cycle, message);
    if (error_count <= 12)
      $display("MISMATCH cycle %0d: %s", cycle, message);
    if (error_count >= 12)
      finish_run();
  endfunction

  // clocks: axi_clk rises with every second rise of core_clk
  initial begin
    real high_ns;
    core_clk = 0;
    axi_clk = 0;
    cycle = -1;
    axi_cycle = -1;
    wait (built);
    high_ns = period_ns / 2.0;
    #(high_ns);
    forever begin
      cycle++;
      if (cycle % 2 == 0) begin
        axi_cycle++;
        axi_clk = 1;
      end else begin
        axi_clk = 0;
      end
      core_clk = 1;
      #(high_ns);
      core_clk = 0;
      #(period_ns - high_ns);
    end
  end

  // schedule
  initial begin
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.003;
    drive_ns = period_ns / 10.0;
    sample_ns = 1.5 * period_ns - drive_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "gfec_random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!codec::codes_init()) begin
      $display("BENCH FAIL code tables do not check");
      $finish;
    end
    if (!schedule::build(test_name, seed)) begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    if (schedule::build_error != "") begin
      $display("BENCH FAIL schedule: %s", schedule::build_error);
      $finish;
    end
    $display("test %s seed %0d: %0d frames, %0d AXI operations, %0d cycles at %0.3f ns",
             test_name, seed, schedule::frame_count, schedule::op_count, schedule::end_cycle, period_ns);
    built = 1;
  end

  // watchdog
  initial begin
    wait (built);
    #((schedule::end_cycle + 20000) * period_ns);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // line stream, core reset and scan capture mode, driven just after the rising edge
  initial begin
    core_rst_n = 0;
    line_valid = 0;
    line_frame_start = 0;
    line_data = '0;
    forever begin
      @(posedge core_clk);
      #(drive_ns);
      if (built && cycle < MAX_CYCLES) begin
        scan_mode = schedule::stim_scan_mode[cycle];
        core_rst_n = !schedule::core_reset[cycle];
        line_valid = schedule::stim_valid[cycle];
        line_frame_start = schedule::stim_start[cycle];
        line_data = schedule::stim_data[cycle];
      end
    end
  end

  // client stream against the reference, sampled mid-cycle
  initial begin
    int n;
    bit unknown_seen;
    bit scan_seen;
    unknown_seen = 0;
    scan_seen = 0;
    forever begin
      @(negedge core_clk);
      n = cycle;
      if (built && n >= CHECK_FROM && n < MAX_CYCLES) begin
        if (!unknown_seen && ($isunknown(client_valid) || $isunknown(client_frame_start) || $isunknown(irq) ||
            $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))) begin
          unknown_seen = 1;
          fail("unknown value on a control output");
        end
        // scan_out is defined only in functional use
        if (scan_mode === 1'b0 && scan_out !== '0 && !scan_seen) begin
          scan_seen = 1;
          fail($sformatf("scan_out %h in functional use", scan_out));
        end
        if (client_valid !== schedule::exp_valid[n])
          fail($sformatf("client_valid %b, expected %b (%s)", client_valid, schedule::exp_valid[n], describe(n)));
        else if (schedule::exp_valid[n]) begin
          words_checked++;
          if (client_data !== schedule::exp_data[n])
            fail($sformatf("client_data %h, expected %h (%s)", client_data, schedule::exp_data[n], describe(n)));
        end
        if (client_frame_start !== schedule::exp_start[n])
          fail($sformatf("client_frame_start %b, expected %b (%s)", client_frame_start, schedule::exp_start[n], describe(n)));
        if (client_valid === 1'b1) begin
          words_seen++;
          if (client_frame_start === 1'b1)
            note_start(n);
        end
      end
    end
  end

  // the frame a client cycle belongs to, delivered frames first
  function automatic string describe(input int n);
    int first;
    int found;
    found = -1;
    for (int f = 0; f < schedule::frame_count; f++) begin
      first = schedule::out_first(f);
      if (n >= first && n < first + FRAME_WORDS && (found < 0 || schedule::f_outcome[f] == OUT_DELIVERED))
        found = f;
    end
    if (found < 0)
      return "no frame";
    return $sformatf("frame %0d word %0d", found, n - schedule::out_first(found));
  endfunction

  // a client frame start: which line frame it is, by its word 0, and the latency
  function automatic void note_start(input int n);
    int found;
    found = -1;
    for (int f = 0; f < schedule::frame_count; f++)
      if (schedule::f_words[f][0] == client_data && schedule::f_start[f] < n)
        found = f;
    if (starts_seen < 64) begin
      start_frame[starts_seen] = found;
      start_cycle[starts_seen] = n;
      start_words[starts_seen] = words_seen - 1;
      starts_seen++;
    end
    if (found >= 0) begin
      if (schedule::f_mode[found] == EFEC && efec_latency < 0)
        efec_latency = n - schedule::f_start[found];
      if (schedule::f_mode[found] == GFEC && gfec_latency < 0)
        gfec_latency = n - schedule::f_start[found];
    end
  endfunction

  // AXI driving: inputs change just after the rising edge of axi_clk, outputs are
  // sampled three quarters into the cycle
  task automatic axi_edge();
    @(posedge axi_clk);
    #(drive_ns);
  endtask

  task automatic axi_sample();
    #(sample_ns);
  endtask

  task automatic do_write(input int addr, input logic [31:0] data, input logic [3:0] strb, input bit first, output int taken);
    s_axi_awaddr = 8'(addr);
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    taken = -1;
    for (int tries = 0; tries < 64; tries++) begin
      axi_sample();
      if (s_axi_awready !== s_axi_wready)
        fail("s_axi_awready and s_axi_wready differ");
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        taken = axi_cycle;
        if (s_axi_bvalid !== 1'b0)
          fail("write taken with a response pending");
        break;
      end
      if (first && axi_cycle >= axi_release_cycle + AXI_READY_CYCLE)
        fail($sformatf("write to %h not taken in the first cycle", addr));
      if (axi_cycle >= axi_release_cycle + AXI_READY_CYCLE)
        first = 0;
      axi_edge();
    end
    if (taken < 0) begin
      fail($sformatf("write to %h never taken", addr));
      return;
    end
    schedule::apply_write(addr, data, strb, 2 * taken);
    axi_edge();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    axi_sample();
    if (s_axi_bvalid !== 1'b1)
      fail("s_axi_bvalid not high in the cycle after the write");
    if (s_axi_bresp !== 2'b00)
      fail("write response not OKAY");
    axi_edge();
    axi_sample();
    if (s_axi_bvalid !== 1'b0)
      fail("s_axi_bvalid high after its handshake");
  endtask

  task automatic do_read(input int addr, input bit first, output int taken, output logic [31:0] data,
                         output logic irq_seen, output logic [31:0] irq_mask);
    s_axi_araddr = 8'(addr);
    s_axi_arvalid = 1;
    taken = -1;
    data = '0;
    irq_seen = 0;
    irq_mask = '0;
    for (int tries = 0; tries < 64; tries++) begin
      axi_sample();
      if (s_axi_arready === 1'b1) begin
        taken = axi_cycle;
        irq_seen = irq;
        irq_mask = schedule::irq_enable_model;
        if (s_axi_rvalid !== 1'b0)
          fail("read taken with read data pending");
        break;
      end
      if (first && axi_cycle >= axi_release_cycle + AXI_READY_CYCLE)
        fail($sformatf("read of %h not taken in the first cycle", addr));
      if (axi_cycle >= axi_release_cycle + AXI_READY_CYCLE)
        first = 0;
      axi_edge();
    end
    if (taken < 0) begin
      fail($sformatf("read of %h never taken", addr));
      return;
    end
    axi_edge();
    s_axi_arvalid = 0;
    axi_sample();
    if (s_axi_rvalid !== 1'b1)
      fail("s_axi_rvalid not high in the cycle after the read");
    if (s_axi_rresp !== 2'b00)
      fail("read response not OKAY");
    data = s_axi_rdata;
    axi_edge();
    axi_sample();
    if (s_axi_rvalid !== 1'b0)
      fail("s_axi_rvalid high after its handshake");
  endtask

  // a read checked against the register model as it stood in the read's cycle
  task automatic checked_read(input int addr, input int flags, input logic [31:0] want, input logic [31:0] want_mask,
                              output logic [31:0] data);
    int taken;
    logic irq_seen;
    logic [31:0] irq_mask;
    logic [31:0] value;
    logic [31:0] mask;
    do_read(addr, (flags & F_FIRST) != 0, taken, data, irq_seen, irq_mask);
    if (taken < 0)
      return;
    if ((flags & F_EXPECT) != 0) begin
      value = want;
      mask = want_mask;
    end else begin
      schedule::expect_register(addr, 2 * taken, value, mask);
    end
    reads_checked++;
    if (mask == '0 || (addr == REG_STATUS && mask != 32'h1F))
      reads_unsure++;
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h read %h, expected %h under mask %h", addr, data, value, mask));
    if (addr == REG_STATUS && irq_seen !== |(data[3:0] & irq_mask[3:0]))
      fail($sformatf("irq %b while STATUS reads %h with IRQ_ENABLE %h", irq_seen, data, irq_mask));
  endtask

  function automatic void check_axi_reset_outputs();
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
        s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
      fail("AXI ready or valid high in the AXI reset");
    if (irq !== 1'b0)
      fail("irq high in the AXI reset");
  endfunction

  task automatic run_op(input int i);
    int taken;
    int target;
    int assert_cycle;
    int seen;
    logic [31:0] data;
    logic [31:0] held;
    case (schedule::op_kind[i])
      OP_WRITE: begin
        do_write(schedule::op_addr[i], schedule::op_data[i], schedule::op_strb[i], (schedule::op_flags[i] & F_FIRST) != 0, taken);
      end
      OP_READ: begin
        checked_read(schedule::op_addr[i], schedule::op_flags[i], schedule::op_expect[i], schedule::op_mask[i], data);
      end
      OP_CLEAR_STATUS: begin
        checked_read(REG_STATUS, 0, '0, '0, data);
        axi_edge();
        do_write(REG_STATUS, data & 32'hF, 4'hF, 0, taken);
      end
      OP_IRQ_LEVEL: begin
        axi_sample();
        if (irq !== schedule::op_data[i][0])
          fail($sformatf("irq %b, expected %b", irq, schedule::op_data[i][0]));
      end
      OP_AXI_RESET: begin
        if ((schedule::op_flags[i] & F_PENDING) != 0) begin
          s_axi_bready = 0;
          s_axi_rready = 0;
          s_axi_awaddr = 8'(REG_IRQ_ENABLE);
          s_axi_wdata = 32'h5;
          s_axi_wstrb = 4'hF;
          s_axi_awvalid = 1;
          s_axi_wvalid = 1;
          s_axi_araddr = 8'(REG_VERSION);
          s_axi_arvalid = 1;
          axi_sample();
          if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1)
            fail("idle slave did not take a write and a read together");
          schedule::apply_write(REG_IRQ_ENABLE, 32'h5, 4'hF, 2 * axi_cycle);
          axi_edge();
          s_axi_awvalid = 0;
          s_axi_wvalid = 0;
          s_axi_arvalid = 0;
          axi_sample();
          if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1)
            fail("responses not pending before the AXI reset");
          axi_edge();
        end
        axi_rst_n = 0;
        assert_cycle = cycle;
        if ((schedule::op_flags[i] & F_SHORT) != 0) begin
          // low for most of a core_clk cycle, between two axi_clk edges
          #(0.8 * period_ns);
          axi_rst_n = 1;
          axi_release_cycle = axi_cycle;
          schedule::apply_axi_reset(assert_cycle, cycle);
          #(sample_ns - 0.8 * period_ns);
          check_axi_reset_outputs();
          axi_edge();
        end else begin
          for (int k = 0; k < schedule::op_data[i]; k++) begin
            axi_sample();
            check_axi_reset_outputs();
            axi_edge();
          end
          axi_rst_n = 1;
          axi_release_cycle = axi_cycle;
          schedule::apply_axi_reset(assert_cycle, cycle);
        end
        s_axi_bready = 1;
        s_axi_rready = 1;
      end
      OP_LEARN_EVENT: begin
        seen = -1;
        for (int k = 0; k < 200; k++) begin
          axi_sample();
          if (irq === 1'b1) begin
            seen = axi_cycle;
            break;
          end
          axi_edge();
        end
        target = schedule::out_last(schedule::op_frame[i]);
        if (seen < 0) begin
          fail("no frame-done interrupt");
        end else begin
          schedule::event_offset = seen - target / 2;
          schedule::event_offset_known = 1;
          $display("frame-done visible on irq in the axi_clk cycle from core cycle %0d, %0d cycles after the last client word",
                   2 * seen, 2 * seen - target);
          if (2 * seen < target || 2 * seen - target > DONE_WINDOW - 8)
            fail($sformatf("frame-done event %0d core cycles after the last client word", 2 * seen - target));
        end
      end
      OP_SAME_CYCLE: begin
        if (schedule::op_frame[i] >= 0 && !schedule::event_offset_known) begin
          fail("event cycle unknown");
        end else begin
          // relative to a frame-done event, or at once
          target = axi_cycle;
          if (schedule::op_frame[i] >= 0)
            target = schedule::out_last(schedule::op_frame[i]) / 2 + schedule::event_offset - 1 + schedule::op_offset[i];
          if (axi_cycle > target)
            fail("too late for a same-cycle request");
          while (axi_cycle < target)
            axi_edge();
          fork
            begin
              if ((schedule::op_flags[i] & F_WRITE_NEXT) != 0)
                axi_edge();
              if ((schedule::op_flags[i] & F_WRITE) != 0)
                do_write(schedule::op_addr[i], schedule::op_data[i], 4'hF, 1, taken);
            end
            begin
              if ((schedule::op_flags[i] & F_READ) != 0)
                checked_read(schedule::op_raddr[i], F_EXPECT | F_FIRST, schedule::op_expect[i], schedule::op_mask[i], data);
            end
          join
        end
      end
      OP_SPLIT_WRITE: begin
        // address and data in separate cycles: the first half is taken at once and held, and the
        // write takes effect in the cycle the second half is taken
        s_axi_awaddr = 8'(schedule::op_addr[i]);
        s_axi_wdata = schedule::op_data[i];
        s_axi_wstrb = 4'hF;
        if ((schedule::op_flags[i] & F_REVERSED) != 0)
          s_axi_wvalid = 1;
        else
          s_axi_awvalid = 1;
        axi_sample();
        if ((schedule::op_flags[i] & F_REVERSED) != 0 ? s_axi_wready !== 1'b1 : s_axi_awready !== 1'b1)
          fail("idle slave did not take the first half of a write");
        axi_edge();
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        // the taken half's bus changes; the held copy must be used
        if ((schedule::op_flags[i] & F_REVERSED) != 0)
          s_axi_wdata = ~schedule::op_data[i];
        else
          s_axi_awaddr = 8'(REG_CONTROL);
        for (int k = 0; k < 3; k++) begin
          axi_sample();
          if (s_axi_bvalid !== 1'b0)
            fail("write response before the second half of the write");
          if ((schedule::op_flags[i] & F_REVERSED) != 0 ? s_axi_wready !== 1'b0 : s_axi_awready !== 1'b0)
            fail("write channel ready again for a half already taken");
          axi_edge();
        end
        if ((schedule::op_flags[i] & F_REVERSED) != 0) begin
          s_axi_awaddr = 8'(schedule::op_addr[i]);
          s_axi_awvalid = 1;
        end else begin
          s_axi_wdata = schedule::op_data[i];
          s_axi_wvalid = 1;
        end
        axi_sample();
        if ((schedule::op_flags[i] & F_REVERSED) != 0 ? s_axi_awready !== 1'b1 : s_axi_wready !== 1'b1)
          fail("second half of a write not taken");
        schedule::apply_write(schedule::op_addr[i], schedule::op_data[i], 4'hF, 2 * axi_cycle);
        axi_edge();
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        axi_sample();
        if (s_axi_bvalid !== 1'b1)
          fail("s_axi_bvalid not high in the cycle after the write");
        axi_edge();
        axi_sample();
      end
      OP_PENDING_WRITE: begin
        s_axi_bready = 0;
        s_axi_awaddr = 8'(schedule::op_addr[i]);
        s_axi_wdata = schedule::op_data[i];
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1;
        s_axi_wvalid = 1;
        axi_sample();
        if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
          fail("idle slave did not take a write");
        schedule::apply_write(schedule::op_addr[i], schedule::op_data[i], 4'hF, 2 * axi_cycle);
        axi_edge();
        s_axi_wdata = 32'(schedule::op_raddr[i]);
        for (int k = 1; k <= 4; k++) begin
          if (k == 4)
            s_axi_bready = 1;
          axi_sample();
          if (s_axi_bvalid !== 1'b1)
            fail("s_axi_bvalid fell before s_axi_bready");
          if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1)
            fail("write taken while a response is pending");
          axi_edge();
        end
        axi_sample();
        if (s_axi_bvalid !== 1'b0)
          fail("s_axi_bvalid high after its handshake");
        if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
          fail("write not taken in the first cycle without a pending response");
        schedule::apply_write(schedule::op_addr[i], 32'(schedule::op_raddr[i]), 4'hF, 2 * axi_cycle);
        axi_edge();
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        axi_sample();
        if (s_axi_bvalid !== 1'b1)
          fail("s_axi_bvalid not high in the cycle after the write");
        axi_edge();
        axi_sample();
      end
      OP_PENDING_READ: begin
        s_axi_rready = 0;
        s_axi_araddr = 8'(schedule::op_addr[i]);
        s_axi_arvalid = 1;
        axi_sample();
        if (s_axi_arready !== 1'b1)
          fail("idle slave did not take a read");
        axi_edge();
        s_axi_araddr = 8'(schedule::op_raddr[i]);
        held = '0;
        for (int k = 1; k <= 4; k++) begin
          if (k == 4)
            s_axi_rready = 1;
          axi_sample();
          if (s_axi_rvalid !== 1'b1)
            fail("s_axi_rvalid fell before s_axi_rready");
          if (k == 1)
            held = s_axi_rdata;
          else if (s_axi_rdata !== held)
            fail("s_axi_rdata changed while held");
          if (s_axi_arready === 1'b1)
            fail("read taken while read data is pending");
          axi_edge();
        end
        if (held !== VERSION_VALUE)
          fail($sformatf("held read data %h", held));
        s_axi_arvalid = 0;
        checked_read(schedule::op_raddr[i], F_FIRST, '0, '0, data);
      end
      default:
        fail("unknown AXI operation");
    endcase
  endtask

  // AXI operations in time order
  initial begin
    int target;
    int slip;
    bit at_drive;
    axi_rst_n = 0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    gfec_latency = -1;
    efec_latency = -1;
    wait (built);
    do
      axi_edge();
    while (axi_cycle < 4);
    axi_rst_n = 1;
    schedule::apply_axi_reset(0, cycle);
    at_drive = 1;
    for (int i = 0; i < schedule::op_count; i++) begin
      target = schedule::op_at[i];
      if (!(at_drive && cycle >= target)) begin
        do
          axi_edge();
        while (cycle < target);
      end
      at_drive = 0;
      slip = cycle - target;
      if ((schedule::op_flags[i] & F_FIRST) != 0 && slip > 1 && !(i > 0 && schedule::op_kind[i - 1] == OP_AXI_RESET))
        fail($sformatf("bench: operation %0d started %0d cycles late", i, slip));
      if (schedule::op_kind[i] == OP_WRITE && schedule::op_addr[i] == REG_CONTROL && slip > 8)
        fail($sformatf("bench: mode write %0d started %0d cycles late", i, slip));
      if (slip > 300)
        fail($sformatf("bench: operation %0d started %0d cycles late", i, slip));
      run_op(i);
      if (schedule::op_kind[i] == OP_AXI_RESET)
        at_drive = 1;
    end
    axi_done = 1;
  end

  // end of the run
  initial begin
    real gbps;
    int first_index;
    int last_index;
    wait (built);
    wait (axi_done && cycle >= schedule::end_cycle);
    if (test_name == "workload") begin
      first_index = -1;
      last_index = -1;
      for (int k = 0; k < starts_seen; k++) begin
        if (start_frame[k] == 1)
          first_index = k;
        if (start_frame[k] == 3)
          last_index = k;
      end
      if (first_index < 0 || last_index <= first_index) begin
        fail("workload frames 1 and 3 not both seen");
      end else begin
        gbps = 32.0 * (start_words[last_index] - start_words[first_index]) /
               ((start_cycle[last_index] - start_cycle[first_index]) * period_ns);
        $display("FIGURE client_gbps %0.4f", gbps);
      end
      $display("FIGURE gfec_latency_cycles %0d", gfec_latency);
      $display("FIGURE efec_latency_cycles %0d", efec_latency);
      if (gfec_latency < 0 || efec_latency < 0)
        fail("latency not measured in both modes");
    end
    finish_run();
  end

endmodule
