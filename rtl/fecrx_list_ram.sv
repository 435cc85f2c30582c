// Correction lists (GFEC) or stage-two locators (EFEC) in one 256x32 macro. The two clients never
// use the macro in the same cycle, so their requests are ORed onto the macro pins. Read data is
// captured next to the macro and goes to both clients.
module fecrx_list_ram (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        gfec_wr_enable,
  input  logic [7:0]  gfec_wr_address,
  input  logic [31:0] gfec_wr_data,
  input  logic        gfec_rda_enable,
  input  logic [7:0]  gfec_rda_address,
  output logic [31:0] gfec_rda_data,
  input  logic        gfec_rdb_enable,
  input  logic [7:0]  gfec_rdb_address,
  output logic [31:0] gfec_rdb_data,

  input  logic        efec_wr_enable,
  input  logic [7:0]  efec_wr_address,
  input  logic [31:0] efec_wr_data,
  input  logic        efec_rda_enable,
  input  logic [7:0]  efec_rda_address,
  output logic [31:0] efec_rda_data,
  input  logic        efec_rdb_enable,
  input  logic [7:0]  efec_rdb_address,
  output logic [31:0] efec_rdb_data
);

  // Request merge
  logic        port0_write;
  logic        port0_read;
  logic [7:0]  port0_address;
  logic [31:0] port0_write_data;
  logic        port1_read;
  logic [7:0]  port1_address;

  assign port0_write = gfec_wr_enable || efec_wr_enable;
  assign port0_read = gfec_rda_enable || efec_rda_enable;
  assign port0_address = ({8{gfec_wr_enable}} & gfec_wr_address)
                       | ({8{gfec_rda_enable}} & gfec_rda_address)
                       | ({8{efec_wr_enable}} & efec_wr_address)
                       | ({8{efec_rda_enable}} & efec_rda_address);
  assign port0_write_data = ({32{gfec_wr_enable}} & gfec_wr_data)
                          | ({32{efec_wr_enable}} & efec_wr_data);
  assign port1_read = gfec_rdb_enable || efec_rdb_enable;
  assign port1_address = ({8{gfec_rdb_enable}} & gfec_rdb_address)
                       | ({8{efec_rdb_enable}} & efec_rdb_address);

  // Macro
  logic [31:0] port0_data;
  logic [31:0] port1_data;

  fecrx_sram_256x32 ram (
    .clock            (clock),
    .port0_enable     (port0_write || port0_read),
    .port0_write      (port0_write),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_data),
    .port1_enable     (port1_read),
    .port1_address    (port1_address),
    .port1_read_data  (port1_data)
  );

  // Read capture
  logic        port0_reading;
  logic        port1_reading;
  logic [31:0] port0_capture;
  logic [31:0] port1_capture;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port0_reading <= 1'b0;
      port1_reading <= 1'b0;
    end else begin
      port0_reading <= port0_read && !port0_write;
      port1_reading <= port1_read;
    end
  end

  always_ff @(posedge clock) begin
    if (port0_reading) begin
      port0_capture <= port0_data;
    end
    if (port1_reading) begin
      port1_capture <= port1_data;
    end
  end

  assign gfec_rda_data = port0_capture;
  assign gfec_rdb_data = port1_capture;
  assign efec_rda_data = port0_capture;
  assign efec_rdb_data = port1_capture;

  // Assertions start one cycle after reset
  logic checking;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  logic gfec_busy;
  logic efec_busy;

  assign gfec_busy = gfec_wr_enable || gfec_rda_enable || gfec_rdb_enable;
  assign efec_busy = efec_wr_enable || efec_rda_enable || efec_rdb_enable;

  // Clients never meet, port 0 never reads and writes at once, port 1 never reads a word being written
  client_collision : assert property (@(posedge clock) disable iff (!checking)
    !(gfec_busy && efec_busy));
  port0_read_write : assert property (@(posedge clock) disable iff (!checking)
    !(port0_write && port0_read));
  port1_read_during_write : assert property (@(posedge clock) disable iff (!checking)
    !(port0_write && port1_read && (port0_address == port1_address)));

endmodule
