// Shared inversionless Berlekamp-Massey solver for the RS codewords of a GFEC row.
// The syndrome hand-off bank rotates past the solver, which takes any codeword of the row not
// yet solved when it is at the head. A codeword takes one load cycle, 16 iterations (one a
// cycle: discrepancy, then lambda = gamma lambda + delta x B) and 8 cycles that reuse the
// discrepancy product to form Omega = S Lambda mod x^8. The result waits in a result register
// until a locator is free, while the next codeword is solved.
// Lambda and B keep coefficients 0..8 only, which is exact whenever the final length is at most
// 8. A longer register length marks the codeword uncorrectable anyway.
module fecrx_rs_solver #(
  parameter int LOCATORS = 6
) (
  input  logic                clock,
  input  logic                reset_n,

  input  logic                handoff_valid,
  input  logic [1:0]          handoff_bank,
  input  logic                handoff_tag,
  input  logic [1:0]          handoff_row,
  input  logic [127:0]        handoff_syndromes,
  input  logic [3:0]          handoff_codeword,

  input  logic                frame_abort,
  input  logic                abort_tag,
  input  logic [11:0]         abort_word,

  input  logic [LOCATORS-1:0] locator_ready,
  output logic [LOCATORS-1:0] dispatch_valid,
  output logic [71:0]         dispatch_locator,
  output logic [63:0]         dispatch_evaluator,
  output logic [4:0]          dispatch_length,
  output logic [3:0]          dispatch_codeword,
  output logic [1:0]          dispatch_bank,
  output logic                dispatch_tag,
  output logic [1:0]          dispatch_row
);

  import fecrx_gf256_pkg::*;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ITERATE,
    PHASE_EVALUATE,
    PHASE_HANDOVER
  } phase_t;

  phase_t      phase;
  logic [4:0]  row_pending;
  logic [15:0] row_solved;
  logic [1:0]  row_bank;
  logic        row_tag;
  logic [1:0]  row_row;
  logic [3:0]  step;

  logic [7:0]  syndrome [16];
  logic [7:0]  window [9];
  logic [7:0]  lambda [9];
  logic [7:0]  previous [9];
  logic [7:0]  evaluator [8];
  logic [7:0]  gamma;
  logic [4:0]  length;

  logic [7:0]  delta;
  logic [7:0]  lambda_next [9];
  logic        length_change;
  logic        row_aborted;
  logic        codeword_start;
  logic        handoff_aborted;
  logic        work_aborted;
  logic        result_aborted;
  logic        result_load;
  logic        result_full;
  logic [3:0]  work_codeword;
  logic [1:0]  work_bank;
  logic        work_tag;
  logic [1:0]  work_row;
  logic [LOCATORS-1:0] free_locator;

  // discrepancy, also Omega_k in the evaluate phase
  always_comb begin
    delta = '0;
    for (int i = 0; i < 9; i++) begin
      delta = delta ^ gf256_multiply(window[i], lambda[i]);
    end
  end

  // delta enters the multipliers as the late operand
  always_comb begin
    lambda_next[0] = gf256_multiply(lambda[0], gamma);
    for (int i = 1; i < 9; i++) begin
      lambda_next[i] = gf256_multiply(lambda[i], gamma) ^ gf256_multiply(previous[i - 1], delta);
    end
  end

  assign length_change = (delta != 8'h00) && ({length, 1'b0} <= {2'b00, step});

  assign codeword_start = (phase == PHASE_IDLE) && (row_pending != 5'd0) && !row_solved[handoff_codeword]
                          && !handoff_valid && !row_aborted;
  assign handoff_aborted = frame_abort && (abort_tag == handoff_tag) && row_in_cut_frame(handoff_row, abort_word);
  assign row_aborted = frame_abort && (abort_tag == row_tag) && row_in_cut_frame(row_row, abort_word);
  assign work_aborted = frame_abort && (abort_tag == work_tag) && row_in_cut_frame(work_row, abort_word);
  assign result_aborted = frame_abort && result_full && (abort_tag == dispatch_tag) && row_in_cut_frame(dispatch_row, abort_word);

  // lowest free locator
  always_comb begin
    free_locator = '0;
    for (int l = LOCATORS - 1; l >= 0; l--) begin
      if (locator_ready[l]) begin
        free_locator = '0;
        free_locator[l] = 1'b1;
      end
    end
  end

  // control
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      row_pending <= '0;
      row_bank <= '0;
      row_tag <= 1'b0;
      row_row <= '0;
      row_solved <= '0;
      step <= '0;
      work_codeword <= '0;
      work_bank <= '0;
      work_tag <= 1'b0;
      work_row <= '0;
    end else begin
      if (handoff_valid) begin
        row_pending <= handoff_aborted ? 5'd0 : 5'd16;
        row_solved <= '0;
        row_bank <= handoff_bank;
        row_tag <= handoff_tag;
        row_row <= handoff_row;
      end else if (row_aborted) begin
        row_pending <= '0;
      end else if (codeword_start) begin
        row_pending <= row_pending - 5'd1;
        row_solved[handoff_codeword] <= 1'b1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (codeword_start) begin
            phase <= PHASE_ITERATE;
            step <= '0;
            work_codeword <= handoff_codeword;
            work_bank <= row_bank;
            work_tag <= row_tag;
            work_row <= row_row;
          end
        end
        PHASE_ITERATE: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            phase <= PHASE_EVALUATE;
          end
        end
        PHASE_EVALUATE: begin
          step <= step + 4'd1;
          if (step == 4'd7) begin
            phase <= PHASE_HANDOVER;
          end
        end
        PHASE_HANDOVER: begin
          if (result_load) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase

      if (work_aborted && phase != PHASE_IDLE) begin
        phase <= PHASE_IDLE;
      end
    end
  end

  // result register: the next codeword is solved while this one waits for a free locator
  assign result_load = (phase == PHASE_HANDOVER) && !result_full && !work_aborted;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_full <= 1'b0;
      dispatch_valid <= '0;
      dispatch_length <= '0;
      dispatch_codeword <= '0;
      dispatch_bank <= '0;
      dispatch_tag <= 1'b0;
      dispatch_row <= '0;
    end else begin
      dispatch_valid <= '0;
      if (result_full && free_locator != '0 && !result_aborted) begin
        dispatch_valid <= free_locator;
        result_full <= 1'b0;
      end else if (result_aborted) begin
        result_full <= 1'b0;
      end else if (result_load) begin
        result_full <= 1'b1;
        dispatch_length <= length;
        dispatch_codeword <= work_codeword;
        dispatch_bank <= work_bank;
        dispatch_tag <= work_tag;
        dispatch_row <= work_row;
      end
    end
  end

  // The locator takes the payload at the end of its dispatch cycle, before any new load.
  always_ff @(posedge clock) begin
    if (result_load) begin
      for (int i = 0; i < 9; i++) begin
        dispatch_locator[8 * i +: 8] <= lambda[i];
      end
      for (int i = 0; i < 8; i++) begin
        dispatch_evaluator[8 * i +: 8] <= evaluator[i];
      end
    end
  end

  // datapath; its registers need no reset because they are loaded before every use
  always_ff @(posedge clock) begin
    case (phase)
      PHASE_IDLE: begin
        for (int i = 0; i < 16; i++) begin
          syndrome[i] <= handoff_syndromes[8 * ((i + 1) % 16) +: 8];
        end
        window[0] <= handoff_syndromes[7:0];
        for (int i = 1; i < 9; i++) begin
          window[i] <= 8'h00;
        end
        lambda[0] <= 8'h01;
        previous[0] <= 8'h01;
        for (int i = 1; i < 9; i++) begin
          lambda[i] <= 8'h00;
          previous[i] <= 8'h00;
        end
        gamma <= 8'h01;
        length <= '0;
      end
      PHASE_ITERATE: begin
        lambda <= lambda_next;
        if (length_change) begin
          previous <= lambda;
          gamma <= delta;
          length <= 5'({1'b0, step} + 5'd1 - length);
        end else begin
          previous[0] <= 8'h00;
          for (int i = 1; i < 9; i++) begin
            previous[i] <= previous[i - 1];
          end
        end
        // The last iteration restarts the window at S0 for Omega.
        window[0] <= syndrome[0];
        for (int i = 1; i < 9; i++) begin
          window[i] <= (step == 4'd15) ? 8'h00 : window[i - 1];
        end
        for (int i = 0; i < 16; i++) begin
          syndrome[i] <= syndrome[(i + 1) % 16];
        end
      end
      PHASE_EVALUATE: begin
        evaluator[7] <= delta;
        for (int i = 0; i < 7; i++) begin
          evaluator[i] <= evaluator[i + 1];
        end
        window[0] <= syndrome[0];
        for (int i = 1; i < 9; i++) begin
          window[i] <= window[i - 1];
        end
        for (int i = 0; i < 16; i++) begin
          syndrome[i] <= syndrome[(i + 1) % 16];
        end
      end
      default: begin
      end
    endcase
  end

endmodule
