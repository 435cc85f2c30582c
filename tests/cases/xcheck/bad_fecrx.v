// Bad input for the four-state check: client_valid comes from a flop that no reset reaches.
module fecrx (
  input core_clk, input core_rst_n, input line_valid, input line_frame_start, input [31:0] line_data,
  output reg client_valid, output client_frame_start, output [31:0] client_data,
  input [7:0] s_axi_awaddr, input s_axi_awvalid, output s_axi_awready, input [31:0] s_axi_wdata,
  input [3:0] s_axi_wstrb, input s_axi_wvalid, output s_axi_wready, output [1:0] s_axi_bresp,
  output s_axi_bvalid, input s_axi_bready, input [7:0] s_axi_araddr, input s_axi_arvalid,
  output s_axi_arready, output [31:0] s_axi_rdata, output [1:0] s_axi_rresp, output s_axi_rvalid,
  input s_axi_rready, output irq, input axi_clk, input axi_rst_n,
  input scan_en, input scan_mode, input [15:0] scan_in, output [15:0] scan_out
);
  always @(posedge core_clk)
    client_valid <= client_valid ^ line_valid;
  assign client_frame_start = 1'b0;
  assign client_data = 32'd0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bresp = 2'd0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_arready = 1'b0;
  assign s_axi_rdata = 32'd0;
  assign s_axi_rresp = 2'd0;
  assign s_axi_rvalid = 1'b0;
  assign irq = 1'b0;
  assign scan_out = 16'd0;
endmodule
