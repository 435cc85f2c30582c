// Kit SRAM macro, port 0 read/write and port 1 read, active-high enables
module fecrx_sram_256x32 (
  input  logic        clock,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_enable,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data
);

  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
    .clk0   (clock),
    .csb0   (!port0_enable),
    .web0   (!port0_write),
    .wmask0 (4'b1111),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_read_data),
    .clk1   (clock),
    .csb1   (!port1_enable),
    .addr1  (port1_address),
    .dout1  (port1_read_data)
  );

endmodule
