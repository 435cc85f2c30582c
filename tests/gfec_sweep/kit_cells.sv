// Behavioural models of the kit cells that the RTL instantiates (spare gates and clock gates), for
// the row-change sweep, which builds the top-level bench with Verilator outside the sign-off.
`timescale 1ns / 1ps

module sky130_fd_sc_hd__conb_1 (output wire HI, output wire LO);
  assign HI = 1'b1;
  assign LO = 1'b0;
endmodule

module sky130_fd_sc_hd__inv_1 (input wire A, output wire Y);
  assign Y = ~A;
endmodule

module sky130_fd_sc_hd__mux2_1 (input wire A0, input wire A1, input wire S, output wire X);
  assign X = S ? A1 : A0;
endmodule

module sky130_fd_sc_hd__nand2_1 (input wire A, input wire B, output wire Y);
  assign Y = ~(A & B);
endmodule

module sky130_fd_sc_hd__nor2_1 (input wire A, input wire B, output wire Y);
  assign Y = ~(A | B);
endmodule

module sky130_fd_sc_hd__sdfrtp_1 (input wire CLK, input wire D, output reg Q, input wire RESET_B,
                                  input wire SCD, input wire SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

// latch open while the clock is low, gate ANDed with the clock
module sky130_fd_sc_hd__sdlclkp_1 (input wire CLK, input wire GATE, output wire GCLK, input wire SCE);
  reg enable;
  always_latch
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__xor2_1 (input wire A, input wire B, output wire X);
  assign X = A ^ B;
endmodule
