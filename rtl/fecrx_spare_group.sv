// One group of spare cells for metal-only changes
module fecrx_spare_group (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_enable
);

  logic tie_high_unused;
  logic tie_low;
  logic flop_0_unused;
  logic flop_1_unused;
  logic nand_unused;
  logic nor_unused;
  logic inverter_0_unused;
  logic inverter_1_unused;
  logic xor_unused;
  logic mux_unused;

  (* keep *)
  sky130_fd_sc_hd__conb_1 tie (
    .HI (tie_high_unused),
    .LO (tie_low)
  );

  // Scan flops
  (* keep *)
  sky130_fd_sc_hd__sdfrtp_1 flop_0 (
    .CLK     (clock),
    .D       (tie_low),
    .SCD     (tie_low),
    .SCE     (scan_enable),
    .RESET_B (reset_n),
    .Q       (flop_0_unused)
  );

  (* keep *)
  sky130_fd_sc_hd__sdfrtp_1 flop_1 (
    .CLK     (clock),
    .D       (tie_low),
    .SCD     (tie_low),
    .SCE     (scan_enable),
    .RESET_B (reset_n),
    .Q       (flop_1_unused)
  );

  // Gates
  (* keep *)
  sky130_fd_sc_hd__nand2_1 nand_gate (
    .A (tie_low),
    .B (tie_low),
    .Y (nand_unused)
  );

  (* keep *)
  sky130_fd_sc_hd__nor2_1 nor_gate (
    .A (tie_low),
    .B (tie_low),
    .Y (nor_unused)
  );

  (* keep *)
  sky130_fd_sc_hd__inv_1 inverter_0 (
    .A (tie_low),
    .Y (inverter_0_unused)
  );

  (* keep *)
  sky130_fd_sc_hd__inv_1 inverter_1 (
    .A (tie_low),
    .Y (inverter_1_unused)
  );

  (* keep *)
  sky130_fd_sc_hd__xor2_1 xor_gate (
    .A (tie_low),
    .B (tie_low),
    .X (xor_unused)
  );

  (* keep *)
  sky130_fd_sc_hd__mux2_1 mux (
    .A0 (tie_low),
    .A1 (tie_low),
    .S  (tie_low),
    .X  (mux_unused)
  );

endmodule
