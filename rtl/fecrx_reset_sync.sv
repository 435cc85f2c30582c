// Two-flop reset synchronizer with synchronous release, bypassed in scan mode.
// SYNCHRONOUS_ASSERT = 1 also asserts on a clock edge, for flops whose outputs
// are read by the other clock domain.
module fecrx_reset_sync #(
  parameter bit SYNCHRONOUS_ASSERT = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic synced_reset_n
);

  logic [1:0] stages;

  // The same reset port also feeds the asynchronous copy, by design
  if (SYNCHRONOUS_ASSERT) begin : g_synchronous
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clock) begin
      stages <= {stages[0], reset_n};
    end
    /* verilator lint_on SYNCASYNCNET */
  end else begin : g_asynchronous
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        stages <= 2'b00;
      end else begin
        stages <= {stages[0], 1'b1};
      end
    end
  end

  assign synced_reset_n = scan_mode ? reset_n : stages[1];

endmodule
