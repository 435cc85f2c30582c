module fecrx (core_clk, irq);
  input core_clk;
  output irq;
  wire \u_regs.status_hook_s2_uncorrectable ;
  wire \u_regs.irq_hook_spare ;
  wire \u_egress.s2_uncorrectable_event ;
  wire [3:0] \u_rs_corrector.codeword_solved_count ;
  sky130_fd_sc_hd__buf_2 u_out (.A(\u_regs.irq_hook_spare ), .X(irq));
endmodule
