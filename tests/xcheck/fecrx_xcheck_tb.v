`timescale 1ns / 1ps
// Four-state check of a netlist: no control output may be unknown once both resets have been
// released, with the line and AXI ports idle.
module fecrx_xcheck_tb;
  reg core_clk = 1'b0;
  reg axi_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg axi_rst_n = 1'b0;
  reg line_valid = 1'b0;
  reg line_frame_start = 1'b0;
  reg [31:0] line_data = 32'd0;
  reg [7:0] s_axi_awaddr = 8'd0;
  reg s_axi_awvalid = 1'b0;
  reg [31:0] s_axi_wdata = 32'd0;
  reg [3:0] s_axi_wstrb = 4'd0;
  reg s_axi_wvalid = 1'b0;
  reg s_axi_bready = 1'b1;
  reg [7:0] s_axi_araddr = 8'd0;
  reg s_axi_arvalid = 1'b0;
  reg s_axi_rready = 1'b1;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [15:0] scan_in = 16'd0;

  wire client_valid;
  wire client_frame_start;
  wire [31:0] client_data;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire irq;
  wire [15:0] scan_out;

  fecrx dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .line_valid(line_valid), .line_frame_start(line_frame_start), .line_data(line_data),
    .client_valid(client_valid), .client_frame_start(client_frame_start), .client_data(client_data),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready), .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready), .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready), .irq(irq),
    .axi_clk(axi_clk), .axi_rst_n(axi_rst_n),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #6.0015 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    axi_clk <= ~axi_clk;
  end

  wire [23:0] controls = {client_valid, client_frame_start, s_axi_awready, s_axi_wready, s_axi_bvalid,
                          s_axi_arready, s_axi_rvalid, irq, scan_out};

  integer cycle;
  integer failures;

  initial begin
    failures = 0;
    for (cycle = 0; cycle < 24; cycle = cycle + 1)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (cycle >= 8 && ^controls === 1'bx) begin
        if (failures < 10)
          $display("XCHECK FAIL cycle %0d after release: controls %b", cycle, controls);
        failures = failures + 1;
      end
    end
    if (failures == 0)
      $display("XCHECK PASS: no control output unknown in 392 cycles after reset");
    else
      $fatal(1, "XCHECK FAIL: %0d cycles with an unknown control output", failures);
    $finish;
  end
endmodule
