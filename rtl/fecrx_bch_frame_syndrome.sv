// Raw stage-two syndromes S1, S3, S5 of the 128 codewords of an EFEC frame. Each word adds
// V_i(word) * alpha^(i*base) to its codeword's entry, base being one of 31 word positions (30 pair
// halves and the parity word). The array is indexed rather than rotated, since parity words address
// other codewords than the current pair, and only the one entry written in a cycle is clocked.
// At the last word of a whole EFEC frame the array goes to bch_frame_update and starts afresh.
module fecrx_bch_frame_syndrome
  import fecrx_gf1024_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   test_enable,

  input  logic                   fb_valid,
  input  logic [31:0]            fb_data,
  input  logic [1:0]             fb_row,
  input  logic [9:0]             fb_col,
  input  logic [11:0]            fb_word,
  input  logic                   fb_first,
  input  logic                   fb_last,
  input  logic                   fb_mode,

  output logic                   handoff_valid,
  output logic [127:0][29:0]     handoff_syndromes
);

  localparam int PAYLOAD_WORDS = 956;
  localparam int PARITY_END = 988;

  function automatic logic [9:0] word_power_sum(input logic [31:0] bits, input int i);
    logic [9:0] sum;
    sum = '0;
    for (int b = 0; b < 32; b++) begin
      sum = sum ^ (ALPHA[(i * b) % GF1024_ORDER] & {10{bits[b]}});
    end
    return sum;
  endfunction

  // Word position
  // v = 956 row + col = fb_word - 64 row, so only bits 11:6 need a subtraction.
  logic          efec_word;
  logic          payload_word;
  logic          parity_word;
  logic [5:0]    payload_high;
  logic [11:0]   payload_index;
  logic [6:0]    pair_codeword;
  logic [3:0]    pair_number;
  logic [3:0]    pairs_left;
  logic [4:0]    parity_offset;
  logic [4:0]    word_position;
  logic [6:0]    word_codeword;
  logic [31:0]   word_bits;

  assign efec_word = fb_valid & fb_mode;
  assign payload_word = fb_col < 10'(PAYLOAD_WORDS);
  assign parity_word = !payload_word && fb_col < 10'(PARITY_END);
  assign payload_high = fb_word[11:6] - {4'd0, fb_row};
  assign payload_index = {payload_high, fb_word[5:0]};
  assign pair_codeword = payload_index[7:1];
  assign pair_number = payload_index[11:8];
  assign pairs_left = (pair_codeword[6:3] == 4'hf ? 4'd13 : 4'd14) - pair_number;
  assign parity_offset = fb_col[4:0] + 5'd4;

  always_comb begin
    if (payload_word) begin
      word_position = {pairs_left, !payload_index[0]} + 5'd1;
      word_codeword = pair_codeword;
      word_bits = fb_data;
    end else begin
      word_position = 5'd0;
      word_codeword = {fb_row, parity_offset};
      word_bits = {2'b00, fb_data[29:0]};
    end
  end

  // Frame boundaries
  // A new EFEC frame drops whatever a cut frame left in the pipeline.
  logic          frame_start;
  logic          frame_end;

  assign frame_start = efec_word & fb_first;
  assign frame_end = efec_word & fb_last;

  // Stage 1: word terms V_i and position
  logic          term_valid;
  logic [4:0]    term_position;
  logic [6:0]    term_codeword;
  logic [29:0]   term_sums;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= efec_word & (payload_word | parity_word);
    end
  end

  always_ff @(posedge clock) begin
    if (efec_word) begin
      term_position <= word_position;
      term_codeword <= word_codeword;
      term_sums <= {word_power_sum(word_bits, 5), word_power_sum(word_bits, 3), word_power_sum(word_bits, 1)};
    end
  end

  // Stage 2: weights of the word's base degree
  logic          weight_valid;
  logic [6:0]    weight_codeword;
  logic [29:0]   weight_sums;
  logic [29:0]   weight_powers;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= term_valid & !frame_start;
    end
  end

  always_ff @(posedge clock) begin
    if (term_valid) begin
      weight_codeword <= term_codeword;
      weight_sums <= term_sums;
      weight_powers <= STAGE_TWO_BASE_POWERS[term_position];
    end
  end

  // Stage 3: products
  logic          product_valid;
  logic [6:0]    product_codeword;
  logic [29:0]   product;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= weight_valid & !frame_start;
    end
  end

  always_ff @(posedge clock) begin
    if (weight_valid) begin
      product_codeword <= weight_codeword;
      for (int i = 0; i < 3; i++) begin
        product[10*i +: 10] <= gf1024_multiply(weight_sums[10*i +: 10], weight_powers[10*i +: 10]);
      end
    end
  end

  // Hand-off
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      handoff_valid <= 1'b0;
    end else begin
      handoff_valid <= frame_end;
    end
  end

  // Syndrome array
  // One clock gate an entry, so only the entry being added to is clocked. A clear only marks the
  // entries stale, and the first word of a codeword then loads its term instead of adding it.
  // A whole frame writes every entry, so none is stale at the hand-off. No reset on the entries,
  // because only a whole EFEC frame is handed on.
  logic          array_clear;
  logic [127:0]  entry_fresh;
  logic [127:0]  entry_enable;
  logic [127:0]  entry_clock;

  assign array_clear = frame_start | handoff_valid;

  always_comb begin
    for (int j = 0; j < 128; j++) begin
      entry_enable[j] = product_valid && product_codeword == 7'(j) && !array_clear;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_fresh <= '0;
    end else if (array_clear) begin
      entry_fresh <= '0;
    end else begin
      entry_fresh <= entry_fresh | entry_enable;
    end
  end

  for (genvar j = 0; j < 128; j++) begin : entry
    fecrx_clock_gate gate (
      .clock       (clock),
      .enable      (entry_enable[j]),
      .test_enable (test_enable),
      .gated_clock (entry_clock[j])
    );

    logic [29:0] syndromes;

    always_ff @(posedge entry_clock[j]) begin
      syndromes <= (syndromes & {30{entry_fresh[j]}}) ^ product;
    end

    assign handoff_syndromes[j] = syndromes;
  end

endmodule
