// Chien search and Forney values for one RS codeword at a time, one degree a cycle from 254
// down to 0, so the list comes out in readout order. The error value Omega(X^-1) / (odd part
// of Lambda at X^-1) uses a three-stage inverse (x^254) pipeline. The codeword's list stays
// here until it is written into its list RAM bank: entry words first, status word last, so a
// complete set of status words means complete lists.
module fecrx_rs_locator (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         dispatch_valid,
  input  logic [71:0]  dispatch_locator,
  input  logic [63:0]  dispatch_evaluator,
  input  logic [4:0]   dispatch_length,
  input  logic [3:0]   dispatch_codeword,
  input  logic [1:0]   dispatch_bank,
  input  logic         dispatch_tag,
  input  logic [1:0]   dispatch_row,
  output logic         ready,

  input  logic         frame_abort,
  input  logic         abort_tag,
  input  logic [11:0]  abort_word,

  output logic         list_write_request,
  output logic [7:0]   list_write_address,
  output logic [31:0]  list_write_data,
  output logic         list_write_status,
  input  logic         list_write_grant
);

  import fecrx_gf256_pkg::*;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SEARCH,
    STATE_DRAIN,
    STATE_WRITE
  } state_t;

  // root flag to list entry
  localparam int FORNEY_STAGES = 3;

  state_t      state;
  logic [4:0]  length;
  logic [7:0]  list_base;
  logic        work_tag;
  logic [1:0]  work_row;
  logic [7:0]  degree;
  logic [2:0]  drain_count;

  // Chien terms Lambda_j alpha^(-d j) and Omega_j alpha^(-d j)
  logic [7:0]  locator_term [9];
  logic [7:0]  evaluator_term [8];

  logic [7:0]  locator_sum;
  logic [7:0]  odd_sum;
  logic [7:0]  evaluator_sum;

  // Forney pipeline
  logic        stage1_root;
  logic [7:0]  stage1_degree;
  logic [7:0]  stage1_odd;
  logic [7:0]  stage1_evaluator;
  logic        stage2_root;
  logic [7:0]  stage2_degree;
  logic [7:0]  stage2_evaluator;
  logic [7:0]  stage2_power2;
  logic [7:0]  stage2_power12;
  logic [7:0]  stage2_power15;
  logic        stage3_root;
  logic [7:0]  stage3_degree;
  logic [7:0]  stage3_evaluator;
  logic [7:0]  stage3_inverse;

  logic [7:0]  power3;
  logic [7:0]  power252;

  // list
  logic [15:0] entry [8];
  logic [3:0]  root_count;
  logic        uncorrectable;
  logic [2:0]  write_index;
  logic [2:0]  write_words;

  logic        work_aborted;

  assign work_aborted = frame_abort && (abort_tag == work_tag) && row_in_cut_frame(work_row, abort_word);

  always_comb begin
    locator_sum = '0;
    odd_sum = '0;
    for (int j = 0; j < 9; j++) begin
      locator_sum = locator_sum ^ locator_term[j];
      if (j % 2 == 1) begin
        odd_sum = odd_sum ^ locator_term[j];
      end
    end
    evaluator_sum = '0;
    for (int j = 0; j < 8; j++) begin
      evaluator_sum = evaluator_sum ^ evaluator_term[j];
    end
  end

  // x^254 = x^-1 through x^3, x^15, x^252
  assign power3 = gf256_multiply(gf256_square(stage1_odd), stage1_odd);
  assign power252 = gf256_multiply(gf256_square_times(stage2_power15, 4), stage2_power12);

  // search terms; loaded at dispatch with alpha^j (degree 254 is alpha^-254 = alpha^1)
  always_ff @(posedge clock) begin
    if (state == STATE_IDLE) begin
      for (int j = 0; j < 9; j++) begin
        locator_term[j] <= gf256_multiply(dispatch_locator[8 * j +: 8], gf256_power(j));
      end
      for (int j = 0; j < 8; j++) begin
        evaluator_term[j] <= gf256_multiply(dispatch_evaluator[8 * j +: 8], gf256_power(j));
      end
    end else begin
      for (int j = 0; j < 9; j++) begin
        locator_term[j] <= gf256_multiply(locator_term[j], gf256_power(j));
      end
      for (int j = 0; j < 8; j++) begin
        evaluator_term[j] <= gf256_multiply(evaluator_term[j], gf256_power(j));
      end
    end
  end

  // Forney data path; only the root flags need a reset
  always_ff @(posedge clock) begin
    stage1_degree <= degree;
    stage1_odd <= odd_sum;
    stage1_evaluator <= evaluator_sum;
    stage2_degree <= stage1_degree;
    stage2_evaluator <= stage1_evaluator;
    stage2_power2 <= gf256_square(stage1_odd);
    stage2_power12 <= gf256_square_times(power3, 2);
    stage2_power15 <= gf256_multiply(gf256_square_times(power3, 2), power3);
    stage3_degree <= stage2_degree;
    stage3_evaluator <= stage2_evaluator;
    stage3_inverse <= gf256_multiply(power252, stage2_power2);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1_root <= 1'b0;
      stage2_root <= 1'b0;
      stage3_root <= 1'b0;
    end else begin
      stage1_root <= (state == STATE_SEARCH) && (locator_sum == 8'h00);
      stage2_root <= stage1_root && state != STATE_IDLE;
      stage3_root <= stage2_root && state != STATE_IDLE;
    end
  end

  // control, list and writes
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      ready <= 1'b1;
      length <= '0;
      list_base <= '0;
      work_tag <= 1'b0;
      work_row <= '0;
      degree <= '0;
      drain_count <= '0;
      root_count <= '0;
      uncorrectable <= 1'b0;
      write_index <= '0;
      write_words <= '0;
      list_write_request <= 1'b0;
      list_write_address <= '0;
      list_write_data <= '0;
      list_write_status <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        entry[i] <= '0;
      end
    end else begin
      case (state)
        STATE_IDLE: begin
          if (dispatch_valid) begin
            ready <= 1'b0;
            length <= dispatch_length;
            list_base <= list_codeword_base(dispatch_bank, dispatch_codeword);
            work_tag <= dispatch_tag;
            work_row <= dispatch_row;
            degree <= 8'd254;
            root_count <= '0;
            write_index <= '0;
            if (dispatch_length > 5'd8 || dispatch_length == 5'd0) begin
              // nothing to search: status only
              uncorrectable <= dispatch_length > 5'd8;
              write_words <= '0;
              state <= STATE_WRITE;
            end else begin
              uncorrectable <= 1'b0;
              state <= STATE_SEARCH;
            end
          end
        end
        STATE_SEARCH: begin
          degree <= degree - 8'd1;
          if (degree == 8'd0) begin
            drain_count <= 3'(FORNEY_STAGES + 1);
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == 3'd1) begin
            uncorrectable <= {1'b0, root_count} != length;
            write_words <= 3'((root_count + 4'd1) >> 1);
            state <= STATE_WRITE;
          end
        end
        STATE_WRITE: begin
          if (list_write_request && list_write_grant && list_write_status) begin
            list_write_request <= 1'b0;
            ready <= 1'b1;
            state <= STATE_IDLE;
          end else if (!list_write_request || list_write_grant) begin
            // entry words while correctable, then the status word
            list_write_request <= 1'b1;
            write_index <= write_index + 3'd1;
            if (!uncorrectable && write_index < write_words) begin
              list_write_address <= list_base + 8'd1 + 8'(write_index);
              list_write_data <= {entry[{write_index[1:0], 1'b0}], entry[{write_index[1:0], 1'b1}]};
              list_write_status <= 1'b0;
            end else begin
              list_write_address <= list_base;
              list_write_data <= {27'd0, uncorrectable, (length > 5'd15) ? 4'd15 : length[3:0]};
              list_write_status <= 1'b1;
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase

      // up to eight roots in search order; a ninth cannot occur with at most 8 coefficients
      if (stage3_root && state != STATE_IDLE && root_count < 4'd8) begin
        entry[root_count[2:0]] <= {stage3_degree, gf256_multiply(stage3_inverse, stage3_evaluator)};
        root_count <= root_count + 4'd1;
      end

      if (work_aborted && state != STATE_IDLE) begin
        state <= STATE_IDLE;
        ready <= 1'b1;
        list_write_request <= 1'b0;
      end
    end
  end

endmodule
