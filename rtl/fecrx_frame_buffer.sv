// Ring of 4,608 words in nine macros, word address = 9 * macro row + macro. Port 0 takes the line
// write every cycle and the whole write-back, port 1 takes only the readout. A readout request
// passes a per-macro address register, the macro, a capture flop beside port 1, a select register
// in each of the two channels that hold port 1 captures, and the read data register, which ORs
// the two. A write-back is read on port 0 and written back on port 0 two cycles later from a
// capture flop beside port 0, so it is accepted only when both port 0 slots are free.
module fecrx_frame_buffer
  import fecrx_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  // Line write
  input  logic [31:0] fb_data,
  input  logic [12:0] fb_address,

  // Readout, rd_macro and rd_row give rd_address in macro form
  input  logic        rd_request,
  input  logic [12:0] rd_address,
  input  logic [3:0]  rd_macro,
  input  logic [8:0]  rd_row,
  output logic [31:0] rd_data,

  // Write-back
  input  logic        wb_valid,
  input  logic [12:0] wb_address,
  input  logic [31:0] wb_flip,
  output logic        wb_ready,
  output logic        wb_old_valid,
  output logic [31:0] wb_old_data,
  output logic [31:0] wb_old_flip
);

  localparam int MACROS = 9;
  localparam int MACRO_ROWS = RING_WORDS / MACROS;

  // Write pointer, equal to fb_address
  logic [12:0] write_address;
  logic [3:0]  write_macro;
  logic [8:0]  write_row;
  logic [3:0]  line_macro_ahead;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_address <= '0;
      write_macro <= '0;
      write_row <= '0;
    end else begin
      if (write_address == 13'(RING_WORDS - 1)) begin
        write_address <= '0;
      end else begin
        write_address <= write_address + 13'd1;
      end
      if (write_macro == 4'(MACROS - 1)) begin
        write_macro <= '0;
        write_row <= write_row + 9'd1;
      end else begin
        write_macro <= write_macro + 4'd1;
      end
    end
  end

  // Macro of the line write three cycles ahead
  always_comb begin
    if (write_macro >= 4'(MACROS - 2)) begin
      line_macro_ahead = write_macro - 4'(MACROS - 2);
    end else begin
      line_macro_ahead = write_macro + 4'd2;
    end
  end

  // Line write register
  logic [MACROS-1:0] line_select;
  logic [8:0]        line_row;
  logic [31:0]       line_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_select <= '0;
      line_row <= '0;
    end else begin
      for (int k = 0; k < MACROS; k++) begin
        line_select[k] <= write_macro == 4'(k);
      end
      line_row <= write_row;
    end
  end

  always_ff @(posedge clock) begin
    line_data <= fb_data;
  end

  // Write-back address decode, two stages. With a = 64 h + l, a = 9 (7 h) + (h + l), so the
  // divider reduces to a table on h + l (at most 134).
  logic [12:0] decode_address;
  logic [7:0]  decode_sum;
  logic [8:0]  decode_high;
  logic [12:0] decoded_address;
  logic [3:0]  decoded_macro;
  logic [8:0]  decoded_row;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decode_address <= '0;
      decode_sum <= '0;
      decode_high <= '0;
      decoded_address <= '0;
      decoded_macro <= '0;
      decoded_row <= '0;
    end else begin
      decode_address <= wb_address;
      decode_sum <= 8'(wb_address[12:6]) + 8'(wb_address[5:0]);
      decode_high <= 9'(wb_address[12:6]) * 9'd7;
      decoded_address <= decode_address;
      decoded_macro <= 4'(decode_sum % 8'd9);
      decoded_row <= decode_high + 9'(decode_sum / 8'd9);
    end
  end

  // Write-back acceptance
  logic        wb1_valid;
  logic [12:0] wb1_address;
  logic [3:0]  wb1_macro;
  logic [8:0]  wb1_row;
  logic [31:0] wb1_flip;
  logic        wb2_valid;
  logic [12:0] wb2_address;
  logic [3:0]  wb2_macro;
  logic [8:0]  wb2_row;
  logic [31:0] wb2_flip;
  logic        wb3_valid;
  logic [MACROS-1:0] wb3_select;
  logic [8:0]  wb3_row;
  logic [31:0] wb3_flip;

  logic active;
  logic decode_ready;
  logic read_slot_free;
  logic write_slot_free;
  logic word_in_flight;

  // An accepted write-back uses its macro's port 0 to read one cycle later and to write three
  // cycles later. The read slot must be clear of the line write (write_macro now) and of the write
  // of a write-back accepted two cycles earlier (wb2), the write slot of the line write only.
  assign decode_ready = decoded_address == wb_address;
  assign read_slot_free = (write_macro != decoded_macro) && !(wb2_valid && (wb2_macro == decoded_macro));
  assign write_slot_free = line_macro_ahead != decoded_macro;
  assign word_in_flight = (wb1_valid && (wb1_address == wb_address)) || (wb2_valid && (wb2_address == wb_address));
  assign wb_ready = active && wb_valid && decode_ready && read_slot_free && write_slot_free && !word_in_flight;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      wb1_valid <= 1'b0;
      wb2_valid <= 1'b0;
      wb3_valid <= 1'b0;
      wb3_select <= '0;
      wb1_address <= '0;
      wb2_address <= '0;
      wb1_macro <= '0;
      wb2_macro <= '0;
    end else begin
      wb1_valid <= wb_ready;
      wb1_address <= wb_address;
      wb1_macro <= decoded_macro;
      wb2_valid <= wb1_valid;
      wb2_address <= wb1_address;
      wb2_macro <= wb1_macro;
      wb3_valid <= wb2_valid;
      for (int k = 0; k < MACROS; k++) begin
        wb3_select[k] <= wb2_valid && (wb2_macro == 4'(k));
      end
    end
  end

  always_ff @(posedge clock) begin
    wb1_row <= decoded_row;
    wb1_flip <= wb_flip;
    wb2_row <= wb1_row;
    wb2_flip <= wb1_flip;
    wb3_row <= wb2_row;
    wb3_flip <= wb2_flip;
  end

  // Port 1 address registers, one per macro
  logic [MACROS-1:0] readout_select;
  logic [MACROS-1:0] read_enable;
  logic [8:0]        read_row [MACROS];
  logic [MACROS-1:0] read_active;

  always_comb begin
    for (int k = 0; k < MACROS; k++) begin
      readout_select[k] = rd_request && (rd_macro == 4'(k));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= '0;
      read_active <= '0;
    end else begin
      read_enable <= readout_select;
      read_active <= read_enable;
    end
  end

  always_ff @(posedge clock) begin
    for (int k = 0; k < MACROS; k++) begin
      if (readout_select[k]) begin
        read_row[k] <= rd_row;
      end
    end
  end

  // Port 0 write-back read enables, the row is wb1_row
  logic [MACROS-1:0] writeback_read_select;
  logic [MACROS-1:0] writeback_read_enable;
  logic [MACROS-1:0] writeback_read_active;

  always_comb begin
    for (int k = 0; k < MACROS; k++) begin
      writeback_read_select[k] = wb_ready && (decoded_macro == 4'(k));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      writeback_read_enable <= '0;
      writeback_read_active <= '0;
    end else begin
      writeback_read_enable <= writeback_read_select;
      writeback_read_active <= writeback_read_enable;
    end
  end

  // Readout macro index, and the one-hot select of each macro's capture
  logic                readout1_valid;
  logic [3:0]          readout1_macro;
  logic                readout2_valid;
  logic [3:0]          readout2_macro;
  logic                readout3_valid;
  logic [MACROS-1:0]   readout3_select;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      readout1_valid <= 1'b0;
      readout2_valid <= 1'b0;
      readout3_valid <= 1'b0;
      readout1_macro <= '0;
      readout2_macro <= '0;
      readout3_select <= '0;
    end else begin
      readout1_valid <= rd_request;
      readout1_macro <= rd_macro;
      readout2_valid <= readout1_valid;
      readout2_macro <= readout1_macro;
      readout3_valid <= readout2_valid;
      for (int k = 0; k < MACROS; k++) begin
        readout3_select[k] <= readout2_valid && (readout2_macro == 4'(k));
      end
    end
  end

  // Macros, port 0 mux and the two read captures
  logic [MACROS-1:0] writeback_write_select;
  logic [31:0]       capture [MACROS];
  logic [31:0]       writeback_capture [MACROS];
  logic [31:0]       port0_read_data [MACROS];
  logic [31:0]       port1_data [MACROS];

  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    logic [31:0] port0_data;
    logic [8:0]  port0_row;

    assign writeback_write_select[k] = wb3_select[k];
    assign port0_data = writeback_write_select[k] ? (writeback_capture[k] ^ wb3_flip) : line_data;

    always_comb begin
      if (writeback_write_select[k]) begin
        port0_row = wb3_row;
      end else if (writeback_read_enable[k]) begin
        port0_row = wb1_row;
      end else begin
        port0_row = line_row;
      end
    end

    fecrx_sram_512x32 ram (
      .clock            (clock),
      .port0_enable     (line_select[k] || writeback_read_enable[k] || writeback_write_select[k]),
      .port0_write      (!writeback_read_enable[k]),
      .port0_address    (port0_row),
      .port0_write_data (port0_data),
      .port0_read_data  (port0_read_data[k]),
      .port1_enable     (read_enable[k]),
      .port1_address    (read_row[k]),
      .port1_read_data  (port1_data[k])
    );

    always_ff @(posedge clock) begin
      if (read_active[k]) begin
        capture[k] <= port1_data[k];
      end
      if (writeback_read_active[k]) begin
        writeback_capture[k] <= port0_read_data[k];
      end
    end
  end

  // Selects, chained along each channel
  // Each channel's select is an AND-OR chain along the stack: the two macros of a column that
  // face one channel are merged at that column, and the columns are merged in order towards the
  // channel's exit, so that only 32 bits cross each column channel's mouth. The readout leaves
  // the lower channel and the top channel by the column channels, even bits by the west one and
  // odd bits by the east one, so that each carries 16 bits up the stack. The write-back leaves
  // the south and upper channels at the stack's west end, towards the row corrector. Every
  // partial result is a net of its own, so that synthesis cannot merge captures of two columns or
  // two channels in one gate.
  localparam logic [31:0] EAST_BITS = 32'haaaa_aaaa;

  (* keep *) logic [31:0] readout_lower_column0;
  (* keep *) logic [31:0] readout_lower_column1;
  (* keep *) logic [31:0] readout_lower_column2;
  (* keep *) logic [31:0] readout_lower_middle;
  (* keep *) logic [31:0] readout_lower;
  (* keep *) logic [31:0] readout_upper_column0;
  (* keep *) logic [31:0] readout_upper_column1;
  (* keep *) logic [31:0] readout_upper_column2;
  (* keep *) logic [31:0] readout_upper_middle;
  (* keep *) logic [31:0] readout_upper;
  (* keep *) logic [31:0] writeback_lower_column1;
  (* keep *) logic [31:0] writeback_lower_column2;
  (* keep *) logic [31:0] writeback_lower_middle;
  (* keep *) logic [31:0] writeback_lower;
  (* keep *) logic [31:0] writeback_upper_column0;
  (* keep *) logic [31:0] writeback_upper_column1;
  (* keep *) logic [31:0] writeback_upper_column2;
  (* keep *) logic [31:0] writeback_upper_middle;
  (* keep *) logic [31:0] writeback_upper;

  // Readout, lower channel (macros 0 to 5) and top channel (macros 6 to 8)
  assign readout_lower_column0 = (capture[0] & {32{readout3_select[0]}}) | (capture[3] & {32{readout3_select[3]}});
  assign readout_lower_column1 = (capture[1] & {32{readout3_select[1]}}) | (capture[4] & {32{readout3_select[4]}});
  assign readout_lower_column2 = (capture[2] & {32{readout3_select[2]}}) | (capture[5] & {32{readout3_select[5]}});
  assign readout_lower_middle = readout_lower_column1 | (readout_lower_column0 & EAST_BITS) | (readout_lower_column2 & ~EAST_BITS);
  assign readout_lower = readout_lower_middle | (readout_lower_column0 & ~EAST_BITS) | (readout_lower_column2 & EAST_BITS);

  assign readout_upper_column0 = capture[6] & {32{readout3_select[6]}};
  assign readout_upper_column1 = capture[7] & {32{readout3_select[7]}};
  assign readout_upper_column2 = capture[8] & {32{readout3_select[8]}};
  assign readout_upper_middle = readout_upper_column1 | (readout_upper_column0 & EAST_BITS) | (readout_upper_column2 & ~EAST_BITS);
  assign readout_upper = readout_upper_middle | (readout_upper_column0 & ~EAST_BITS) | (readout_upper_column2 & EAST_BITS);

  // Write-back, south channel (macros 0 to 2) and upper channel (macros 3 to 8)
  assign writeback_lower_column2 = writeback_capture[2] & {32{wb3_select[2]}};
  assign writeback_lower_column1 = writeback_capture[1] & {32{wb3_select[1]}};
  assign writeback_lower_middle = writeback_lower_column1 | writeback_lower_column2;
  assign writeback_lower = writeback_lower_middle | (writeback_capture[0] & {32{wb3_select[0]}});

  assign writeback_upper_column0 = (writeback_capture[3] & {32{wb3_select[3]}}) | (writeback_capture[6] & {32{wb3_select[6]}});
  assign writeback_upper_column1 = (writeback_capture[4] & {32{wb3_select[4]}}) | (writeback_capture[7] & {32{wb3_select[7]}});
  assign writeback_upper_column2 = (writeback_capture[5] & {32{wb3_select[5]}}) | (writeback_capture[8] & {32{wb3_select[8]}});
  assign writeback_upper_middle = writeback_upper_column1 | writeback_upper_column2;
  assign writeback_upper = writeback_upper_middle | writeback_upper_column0;

  // Select registers
  // The readout select is registered in each channel, and rd_data a cycle later, so that the
  // 32 bits of the lower part cross the stack as register-to-register paths with a whole cycle,
  // to the read data register beside the egress above the stack. In run 31 the upper part's select
  // ran down the stack to rd_data in the lower channel and missed setup by 3.9 ns at ss.
  logic        readout4_valid;
  logic [31:0] readout_lower_data;
  logic [31:0] readout_upper_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      readout4_valid <= 1'b0;
    end else begin
      readout4_valid <= readout3_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (readout3_valid) begin
      readout_lower_data <= readout_lower;
      readout_upper_data <= readout_upper;
    end
    if (readout4_valid) begin
      rd_data <= readout_lower_data | readout_upper_data;
    end
    if (wb3_valid) begin
      wb_old_data <= writeback_lower | writeback_upper;
      wb_old_flip <= wb3_flip;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      wb_old_valid <= 1'b0;
    end else begin
      wb_old_valid <= wb3_valid;
    end
  end

  // Assertions start one cycle after reset
  logic checking;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // No macro port is asked twice in one cycle
  port0_single : assert property (@(posedge clock) disable iff (!checking)
    (line_select & writeback_write_select) == '0);
  port0_one_use : assert property (@(posedge clock) disable iff (!checking)
    ((line_select & writeback_read_enable) | (line_select & writeback_write_select) | (writeback_read_enable & writeback_write_select)) == '0);

  // Requests stay inside the ring and the two address forms agree
  write_pointer_aligned : assert property (@(posedge clock) disable iff (!checking)
    write_address == fb_address);
  readout_address_form : assert property (@(posedge clock) disable iff (!checking)
    !rd_request || ((rd_macro < 4'(MACROS)) && (32'(rd_address) == 32'(rd_row) * MACROS + 32'(rd_macro))));
  writeback_address_range : assert property (@(posedge clock) disable iff (!checking)
    !wb_valid || (wb_address < 13'(RING_WORDS)));
  writeback_row_range : assert property (@(posedge clock) disable iff (!checking)
    !wb_ready || (32'(decoded_row) < MACRO_ROWS));

endmodule
