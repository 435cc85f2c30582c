// AXI4-Lite register block in the axi_clk domain. Core events arrive as small counters that the
// core changes at most once a core cycle, with the frame-done counts held beside them; since both
// clocks are timed together they are sampled directly, and every change of a counter is an event.
module fecrx_regs (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        sync_reset_n,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  output logic        mode,

  // Core side
  input  logic        core_active,
  input  logic [1:0]  frame_done_events,
  input  logic [15:0] done_ones,
  input  logic [15:0] done_zeros,
  input  logic [15:0] done_uncorrectable,
  input  logic        done_uncorrectable_flag,
  input  logic [1:0]  lost_events,
  input  logic [1:0]  dropped_events,
  input  logic [1:0]  s2_events
);

  localparam logic [31:0] VERSION = 32'h0001_0000;

  // Word addresses
  localparam logic [5:0] VERSION_WORD = 6'h00;
  localparam logic [5:0] CONTROL_WORD = 6'h01;
  localparam logic [5:0] STATUS_WORD = 6'h02;
  localparam logic [5:0] IRQ_ENABLE_WORD = 6'h03;
  localparam logic [5:0] CORRECTED_ONES_WORD = 6'h04;
  localparam logic [5:0] CORRECTED_ZEROS_WORD = 6'h05;
  localparam logic [5:0] UNCORRECTABLE_WORD = 6'h06;
  localparam logic [5:0] FRAMES_DELIVERED_WORD = 6'h07;
  localparam logic [5:0] FRAMES_LOST_WORD = 6'h08;
  localparam logic [5:0] FRAMES_DROPPED_WORD = 6'h09;

  // Ready one cycle after reset release
  logic active;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // Handshakes
  // The ready signals come from registers alone, since the port budgets leave no time for a path
  // from a valid input to a ready output. Address and data are taken as they come and held until
  // the other arrives; the write takes effect in the cycle the second one is taken.
  logic        address_held;
  logic        data_held;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        held_low_strobe;
  logic        address_take;
  logic        data_take;
  logic        write_take;
  logic        read_take;

  assign s_axi_awready = active && !s_axi_bvalid && !address_held;
  assign s_axi_wready = active && !s_axi_bvalid && !data_held;
  assign s_axi_arready = active && !s_axi_rvalid;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  assign address_take = s_axi_awvalid && s_axi_awready;
  assign data_take = s_axi_wvalid && s_axi_wready;
  assign write_take = (address_take || address_held) && (data_take || data_held);
  assign read_take = s_axi_arvalid && s_axi_arready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      if (write_take) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (read_take) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
      if (write_take) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
      end else begin
        address_held <= address_held || address_take;
        data_held <= data_held || data_take;
      end
    end
  end

  // Held halves of a write; meaningful only while their flags are set
  always_ff @(posedge clock) begin
    if (address_take) begin
      held_address <= s_axi_awaddr;
    end
    if (data_take) begin
      held_data <= s_axi_wdata;
      held_low_strobe <= s_axi_wstrb[0];
    end
  end

  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        write_low_byte;
  logic [5:0]  write_word;
  logic        unused_bits;

  assign write_address = address_held ? held_address : s_axi_awaddr;
  assign write_data = data_held ? held_data : s_axi_wdata;

  // Accesses are whole words, and every writable bit is in byte 0
  assign unused_bits = ^{write_address[1:0], s_axi_araddr[1:0], s_axi_wstrb[3:1], write_data[31:4]};

  assign write_low_byte = write_take && (data_held ? held_low_strobe : s_axi_wstrb[0]);
  assign write_word = write_address[7:2];

  // Core events, ignored while either side is in reset
  logic [1:0] frame_done_seen;
  logic [1:0] lost_seen;
  logic [1:0] dropped_seen;
  logic [1:0] s2_seen;
  logic       taking_events;
  logic [1:0] frame_done_new;
  logic [1:0] lost_new;
  logic [1:0] dropped_new;
  logic [1:0] s2_new;

  always_ff @(posedge clock) begin
    frame_done_seen <= frame_done_events;
    lost_seen <= lost_events;
    dropped_seen <= dropped_events;
    s2_seen <= s2_events;
  end

  assign taking_events = sync_reset_n && core_active;
  assign frame_done_new = taking_events ? frame_done_events - frame_done_seen : 2'd0;
  assign lost_new = taking_events ? lost_events - lost_seen : 2'd0;
  assign dropped_new = taking_events ? dropped_events - dropped_seen : 2'd0;
  assign s2_new = taking_events ? s2_events - s2_seen : 2'd0;

  // Stage-two hook, has no load in this revision
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *)
  logic status_hook_s2_uncorrectable;
  /* verilator lint_on UNUSEDSIGNAL */

  assign status_hook_s2_uncorrectable = s2_new != 2'd0;

  // CONTROL.MODE is read by the core at frame start, so it resets on a clock edge only
  always_ff @(posedge clock) begin
    if (!sync_reset_n) begin
      mode <= 1'b0;
    end else if (write_low_byte && (write_word == CONTROL_WORD)) begin
      mode <= write_data[0];
    end
  end

  // STATUS and IRQ_ENABLE
  (* keep *)
  logic status_clear_strobe;
  (* keep *)
  logic status_read_select;
  (* keep *)
  logic irq_hook_spare;

  logic [3:0] status;
  logic [3:0] status_set;
  logic [3:0] status_next;
  logic [3:0] irq_enable;
  logic [3:0] irq_enable_next;

  assign status_clear_strobe = write_low_byte && (write_word == STATUS_WORD);
  assign status_read_select = s_axi_araddr[7:2] == STATUS_WORD;
  assign irq_hook_spare = 1'b0;

  assign status_set[0] = frame_done_new != 2'd0;
  assign status_set[1] = (frame_done_new != 2'd0) && done_uncorrectable_flag;
  assign status_set[2] = lost_new != 2'd0;
  assign status_set[3] = dropped_new != 2'd0;
  assign status_next = (status & ~({4{status_clear_strobe}} & write_data[3:0])) | status_set;
  assign irq_enable_next = (write_low_byte && (write_word == IRQ_ENABLE_WORD)) ? write_data[3:0] : irq_enable;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      status <= status_next;
      irq_enable <= irq_enable_next;
      irq <= ((status_next & irq_enable_next) != 4'd0) || irq_hook_spare;
    end
  end

  // Frame-done snapshot and frame counters
  logic [15:0] corrected_ones;
  logic [15:0] corrected_zeros;
  logic [15:0] uncorrectable;
  logic [15:0] frames_delivered;
  logic [15:0] frames_lost;
  logic [15:0] frames_dropped;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      corrected_ones <= '0;
      corrected_zeros <= '0;
      uncorrectable <= '0;
      frames_delivered <= '0;
      frames_lost <= '0;
      frames_dropped <= '0;
    end else begin
      if (frame_done_new != 2'd0) begin
        corrected_ones <= done_ones;
        corrected_zeros <= done_zeros;
        uncorrectable <= done_uncorrectable;
      end
      frames_delivered <= frames_delivered + 16'(frame_done_new);
      frames_lost <= frames_lost + 16'(lost_new);
      frames_dropped <= frames_dropped + 16'(dropped_new);
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (status_read_select) begin
      read_value = {28'd0, status};
    end else begin
      case (s_axi_araddr[7:2])
        VERSION_WORD: read_value = VERSION;
        CONTROL_WORD: read_value = {31'd0, mode};
        IRQ_ENABLE_WORD: read_value = {28'd0, irq_enable};
        CORRECTED_ONES_WORD: read_value = {16'd0, corrected_ones};
        CORRECTED_ZEROS_WORD: read_value = {16'd0, corrected_zeros};
        UNCORRECTABLE_WORD: read_value = {16'd0, uncorrectable};
        FRAMES_DELIVERED_WORD: read_value = {16'd0, frames_delivered};
        FRAMES_LOST_WORD: read_value = {16'd0, frames_lost};
        FRAMES_DROPPED_WORD: read_value = {16'd0, frames_dropped};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_rdata <= '0;
    end else if (read_take) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
