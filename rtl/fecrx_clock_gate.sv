// Latch-based clock gate, held open by test_enable during scan
module fecrx_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  sky130_fd_sc_hd__sdlclkp_1 gate (
    .CLK  (clock),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clock)
  );

endmodule
