// Stage-one syndromes of the 32 bit lanes of every EFEC row.
// Words arrive in descending degree, so each lane runs Horner's rule (S_i <- S_i alpha^i + bit) and
// restarts at word 0. At word 1019 the finished syndromes drop into a hand-off bank, which shifts
// one lane a cycle into the solver while the accumulators already take the next row.
module fecrx_bch_row_syndrome
  import fecrx_pkg::*;
  import fecrx_gf1024_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  input  logic        fb_valid,
  input  logic [31:0] fb_data,
  input  logic [1:0]  fb_row,
  input  logic [9:0]  fb_col,
  input  logic        fb_mode,
  input  logic        fb_tag,
  input  logic [12:0] fb_address,

  input  logic        frame_abort,
  input  logic        abort_tag,

  output logic        row_solve_valid,
  output logic [9:0]  row_solve_s1,
  output logic [9:0]  row_solve_s3,
  output logic [9:0]  row_solve_s5,
  output logic [7:0]  row_solve_id,

  output logic        row_valid,
  output logic [1:0]  row_number,
  output logic        row_tag,
  output logic [12:0] row_address
);

  localparam int LANES = 32;

  // Frame bus taken into flops first, so the row-start and row-end decodes leave flops before
  // they fan out to every accumulator and bank bit
  logic [31:0] word_data;
  logic        row_start;
  logic        hand_off;
  logic [1:0]  word_row;
  logic        word_tag;
  logic [12:0] start_address;
  logic        efec_word;

  assign efec_word = fb_valid && fb_mode;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row_start <= 1'b0;
      hand_off <= 1'b0;
      word_row <= '0;
      word_tag <= 1'b0;
      start_address <= '0;
    end else begin
      row_start <= efec_word && (fb_col == 10'd0);
      hand_off <= efec_word && (fb_col == 10'(ROW_WORDS - 1)) && !(frame_abort && (abort_tag == fb_tag));
      word_row <= fb_row;
      word_tag <= fb_tag;
      if (efec_word && (fb_col == 10'd0)) begin
        start_address <= fb_address;
      end
    end
  end

  // No reset: its value only matters within EFEC rows
  always_ff @(posedge clock) begin
    word_data <= fb_data;
  end

  // Horner accumulators
  logic [9:0] syndrome1 [LANES];
  logic [9:0] syndrome3 [LANES];
  logic [9:0] syndrome5 [LANES];
  logic [9:0] next1 [LANES];
  logic [9:0] next3 [LANES];
  logic [9:0] next5 [LANES];

  localparam logic [9:0] ALPHA1 = gf1024_alpha_power(1);
  localparam logic [9:0] ALPHA3 = gf1024_alpha_power(3);
  localparam logic [9:0] ALPHA5 = gf1024_alpha_power(5);

  for (genvar lane = 0; lane < LANES; lane++) begin : horner
    logic [9:0] data_bit;

    assign data_bit = {9'd0, word_data[lane]};
    assign next1[lane] = row_start ? data_bit : gf1024_multiply(syndrome1[lane], ALPHA1) ^ data_bit;
    assign next3[lane] = row_start ? data_bit : gf1024_multiply(syndrome3[lane], ALPHA3) ^ data_bit;
    assign next5[lane] = row_start ? data_bit : gf1024_multiply(syndrome5[lane], ALPHA5) ^ data_bit;
  end

  // The accumulators run every cycle without an enable or a reset: word 0 of every EFEC row
  // restarts them, and the words of a whole row arrive in consecutive cycles
  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      syndrome1[lane] <= next1[lane];
      syndrome3[lane] <= next3[lane];
      syndrome5[lane] <= next5[lane];
    end
  end

  // Row context. A frame cut right after this row's last word is dropped here as well.
  logic row_complete;

  assign row_complete = hand_off && !(frame_abort && (abort_tag == word_tag));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
      row_number <= '0;
      row_tag <= 1'b0;
      row_address <= '0;
    end else begin
      row_valid <= row_complete;
      if (row_complete) begin
        row_number <= word_row;
        row_tag <= word_tag;
        row_address <= start_address;
      end
    end
  end

  // Hand-off bank, shifted towards lane 0 every cycle. No reset and no enable: it is loaded whole
  // before the solver request is raised, lane 0 is at the head in the first request cycle, and the
  // request data is ignored while row_solve_valid is low.
  logic [9:0] bank1 [LANES];
  logic [9:0] bank3 [LANES];
  logic [9:0] bank5 [LANES];

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (hand_off) begin
        bank1[lane] <= next1[lane];
        bank3[lane] <= next3[lane];
        bank5[lane] <= next5[lane];
      end else if (lane < LANES - 1) begin
        bank1[lane] <= bank1[lane + 1];
        bank3[lane] <= bank3[lane + 1];
        bank5[lane] <= bank5[lane + 1];
      end
    end
  end

  assign row_solve_s1 = bank1[0];
  assign row_solve_s3 = bank3[0];
  assign row_solve_s5 = bank5[0];

  // Solver requests, lanes 0 to 31 in consecutive cycles
  logic stop_requests;

  assign stop_requests = frame_abort && (abort_tag == row_tag);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row_solve_valid <= 1'b0;
      row_solve_id <= '0;
    end else if (row_complete) begin
      row_solve_valid <= 1'b1;
      row_solve_id <= '0;
    end else if (row_solve_valid) begin
      row_solve_valid <= (row_solve_id != 8'(LANES - 1)) && !stop_requests;
      row_solve_id <= row_solve_id + 8'd1;
    end
  end

endmodule
