`timescale 1ns / 1ps
// Scan shift through every chain of a netlist: each scan_in carries its own pseudo-random
// sequence, and the delay at which scan_out repeats it is the chain's length.
module fecrx_scan_tb;
  localparam integer CYCLES = 2200;
  localparam integer CHECKED = 400;

  reg core_clk = 1'b0;
  reg axi_clk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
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

  fecrx dut (
    .core_clk(core_clk), .core_rst_n(1'b1),
    .line_valid(1'b0), .line_frame_start(1'b0), .line_data(32'd0),
    .client_valid(client_valid), .client_frame_start(client_frame_start), .client_data(client_data),
    .s_axi_awaddr(8'd0), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready), .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1), .s_axi_araddr(8'd0), .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b1), .irq(irq),
    .axi_clk(axi_clk), .axi_rst_n(1'b1),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // shift at 25 MHz on both clocks
  always #20 begin
    core_clk = ~core_clk;
    axi_clk = ~axi_clk;
  end

  reg [15:0] sent [0:CYCLES - 1];
  reg [15:0] seen [0:CYCLES - 1];
  reg [31:0] lfsr [0:15];
  integer t;
  integer k;
  integer delay;
  integer found;
  integer ok;
  integer u;

  initial begin
    for (k = 0; k < 16; k = k + 1)
      lfsr[k] = 32'h1234_5678 + 32'h0101_0101 * k;
    for (t = 0; t < CYCLES; t = t + 1) begin
      @(negedge core_clk);
      seen[t] = scan_out;
      for (k = 0; k < 16; k = k + 1) begin
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        scan_in[k] = lfsr[k][0];
      end
      sent[t] = scan_in;
    end
    // scan_out seen before the edge of cycle t shows scan_in of cycle t - length
    for (k = 0; k < 16; k = k + 1) begin
      found = -1;
      for (delay = 1; delay < CYCLES - CHECKED && found < 0; delay = delay + 1) begin
        ok = 1;
        for (u = CYCLES - CHECKED; u < CYCLES && ok; u = u + 1)
          if (seen[u][k] !== sent[u - delay][k])
            ok = 0;
        if (ok)
          found = delay;
      end
      if (found < 0)
        $display("CHAIN %0d BROKEN", k);
      else
        $display("CHAIN %0d LENGTH %0d", k, found);
    end
    $finish;
  end
endmodule
