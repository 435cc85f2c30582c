// Stage-two correction at readout, one EFEC word a cycle. The codeword's locator is read once per
// pair or parity word, brought to the word's top degree by three variable multipliers, and then
// evaluated at the 32 bit degrees by constant multipliers. Each codeword's root count is checked
// against its degree at the codeword's own last word rather than at the frame's end, so at most
// one uncorrectable pulse is due a cycle.
module fecrx_bch_frame_search
  import fecrx_gf1024_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,

  input  logic                   rq_valid,
  input  logic [1:0]             rq_row,
  input  logic [9:0]             rq_col,
  input  logic [11:0]            rq_word,
  input  logic                   rq_first,
  input  logic                   rq_last,
  input  logic                   rq_mode,
  input  logic                   rq_tag,

  output logic                   rdb_enable,
  output logic [7:0]             rdb_address,
  input  logic [31:0]            rdb_data,

  output logic [31:0]            fix_mask,
  output logic                   uncorrectable_pulse,
  output logic                   uncorrectable_tag,
  (* keep *)
  output logic                   s2_uncorrectable_event
);

  localparam int PAYLOAD_WORDS = 956;
  localparam int PARITY_END = 988;

  // {alpha^(-3 top), alpha^(-2 top), alpha^(-top)} by word position, top being the degree of bit 31:
  // 31 for the parity word (position 0), 32 p + 29 for a pair half (position p >= 1)
  function automatic logic [31:0][29:0] top_table();
    logic [31:0][29:0] powers;
    int top;
    for (int p = 0; p < 32; p++) begin
      top = p == 0 ? 31 : 32 * p + 29;
      powers[p] = {ALPHA[(3 * (GF1024_ORDER - top)) % GF1024_ORDER], ALPHA[(2 * (GF1024_ORDER - top)) % GF1024_ORDER], ALPHA[(GF1024_ORDER - top) % GF1024_ORDER]};
    end
    return powers;
  endfunction

  localparam logic [31:0][29:0] TOP_POWERS = top_table();

  // a times alpha^e for a constant e
  function automatic logic [9:0] power_multiply(input logic [9:0] a, input int e);
    logic [9:0] product;
    product = '0;
    for (int i = 0; i < 10; i++) begin
      product = product ^ (ALPHA[(e + i) % GF1024_ORDER] & {10{a[i]}});
    end
    return product;
  endfunction

  // sigma(alpha^(-d)) at d = top - (31 - b) is 1 + sum_k T_k alpha^(k (31 - b))
  function automatic logic [31:0] root_bits(input logic [29:0] terms);
    logic [31:0] roots;
    logic [9:0] value;
    for (int b = 0; b < 32; b++) begin
      value = 10'd1;
      for (int k = 1; k <= 3; k++) begin
        value = value ^ power_multiply(terms[10*(k-1) +: 10], k * (31 - b));
      end
      roots[b] = value == 10'd0;
    end
    return roots;
  endfunction

  function automatic logic [1:0] saturated_count(input logic [31:0] bits);
    logic [5:0] total;
    total = '0;
    for (int b = 0; b < 32; b++) begin
      total = total + {5'd0, bits[b]};
    end
    return total > 6'd3 ? 2'd3 : total[1:0];
  endfunction

  // Word position
  // v = 956 row + col = rq_word - 64 row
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
  logic          word_final;

  assign efec_word = rq_valid & rq_mode;
  assign payload_word = rq_col < 10'(PAYLOAD_WORDS);
  assign parity_word = !payload_word && rq_col < 10'(PARITY_END);
  assign payload_high = rq_word[11:6] - {4'd0, rq_row};
  assign payload_index = {payload_high, rq_word[5:0]};
  assign pair_codeword = payload_index[7:1];
  assign pair_number = payload_index[11:8];
  assign pairs_left = (pair_codeword[6:3] == 4'hf ? 4'd13 : 4'd14) - pair_number;
  assign parity_offset = rq_col[4:0] + 5'd4;

  // A codeword below 96 ends with the second word of its last pair, the others with their parity
  // word in row 3.
  always_comb begin
    if (payload_word) begin
      word_position = {pairs_left, !payload_index[0]} + 5'd1;
      word_codeword = pair_codeword;
      word_final = payload_index[0] && pairs_left == 4'd0 && pair_codeword < 7'd96;
    end else begin
      word_position = 5'd0;
      word_codeword = {rq_row, parity_offset};
      word_final = rq_row == 2'd3;
    end
  end

  // Stage 1: locator read request
  logic          place_valid;
  logic          place_read;
  logic          place_final;
  logic          place_parity;
  logic          place_end;
  logic          place_tag;
  logic [4:0]    place_position;
  logic [6:0]    place_codeword;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      place_valid <= 1'b0;
      place_end <= 1'b0;
      rdb_enable <= 1'b0;
    end else begin
      place_valid <= efec_word & (payload_word | parity_word);
      place_end <= efec_word & rq_last;
      rdb_enable <= efec_word & ((payload_word & !payload_index[0]) | parity_word);
    end
  end

  always_ff @(posedge clock) begin
    place_read <= (payload_word & !payload_index[0]) | parity_word;
    place_final <= word_final;
    place_parity <= parity_word;
    place_tag <= rq_tag;
    place_position <= word_position;
    place_codeword <= word_codeword;
    if (efec_word) begin
      rdb_address <= {rq_tag, word_codeword};
    end
  end

  // Stages 2 and 3: wait for the list RAM, look up the top-degree powers
  logic          wait_valid;
  logic          wait_read;
  logic          wait_final;
  logic          wait_parity;
  logic          wait_end;
  logic          wait_tag;
  logic [4:0]    wait_position;
  logic [6:0]    wait_codeword;

  logic          power_valid;
  logic          power_read;
  logic          power_final;
  logic          power_parity;
  logic          power_end;
  logic          power_tag;
  logic [6:0]    power_codeword;
  logic [29:0]   powers;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      wait_valid <= 1'b0;
      wait_end <= 1'b0;
      power_valid <= 1'b0;
      power_end <= 1'b0;
    end else begin
      wait_valid <= place_valid;
      wait_end <= place_end;
      power_valid <= wait_valid;
      power_end <= wait_end;
    end
  end

  always_ff @(posedge clock) begin
    wait_read <= place_read;
    wait_final <= place_final;
    wait_parity <= place_parity;
    wait_tag <= place_tag;
    wait_position <= place_position;
    wait_codeword <= place_codeword;
    power_read <= wait_read;
    power_final <= wait_final;
    power_parity <= wait_parity;
    power_tag <= wait_tag;
    power_codeword <= wait_codeword;
    powers <= TOP_POWERS[wait_position];
  end

  // Stage 4: locator terms at the top degree
  // The second word of a pair uses the locator read for the first.
  logic [31:0]   locator;
  logic [31:0]   held_locator;

  assign locator = power_read ? rdb_data : held_locator;

  always_ff @(posedge clock) begin
    if (power_valid) begin
      held_locator <= locator;
    end
  end

  logic          term_valid;
  logic          term_final;
  logic          term_parity;
  logic          term_end;
  logic          term_tag;
  logic [6:0]    term_codeword;
  logic [1:0]    term_degree;
  logic [29:0]   terms;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      term_valid <= 1'b0;
      term_end <= 1'b0;
    end else begin
      term_valid <= power_valid;
      term_end <= power_end;
    end
  end

  always_ff @(posedge clock) begin
    term_final <= power_final;
    term_parity <= power_parity;
    term_tag <= power_tag;
    term_codeword <= power_codeword;
    term_degree <= locator[31:30];
    for (int k = 0; k < 3; k++) begin
      terms[10*k +: 10] <= gf1024_multiply(locator[10*k +: 10], powers[10*k +: 10]);
    end
  end

  // Stage 5: roots among the 32 bits
  logic          root_valid;
  logic          root_final;
  logic          root_end;
  logic          root_tag;
  logic [6:0]    root_codeword;
  logic [1:0]    root_degree;
  logic [31:0]   root_mask;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      root_valid <= 1'b0;
      root_end <= 1'b0;
      root_mask <= '0;
    end else begin
      root_valid <= term_valid;
      root_end <= term_end;
      root_mask <= term_valid ? root_bits(terms) & {~{2{term_parity}}, 30'h3fffffff} : 32'd0;
    end
  end

  always_ff @(posedge clock) begin
    root_final <= term_final;
    root_tag <= term_tag;
    root_codeword <= term_codeword;
    root_degree <= term_degree;
  end

  // Stage 6: correction mask and root count of the word
  logic          count_valid;
  logic          count_final;
  logic          count_end;
  logic          count_tag;
  logic [6:0]    count_codeword;
  logic [1:0]    count_degree;
  logic [1:0]    word_roots;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fix_mask <= '0;
      count_valid <= 1'b0;
      count_end <= 1'b0;
    end else begin
      fix_mask <= root_mask;
      count_valid <= root_valid;
      count_end <= root_end;
    end
  end

  always_ff @(posedge clock) begin
    count_final <= root_final;
    count_tag <= root_tag;
    count_codeword <= root_codeword;
    count_degree <= root_degree;
    word_roots <= saturated_count(root_mask);
  end

  // Stage 7: codeword root counts against degree
  // Counts are cleared at the frame's first word and each entry again at its codeword's last word.
  logic          frame_start;
  logic [127:0][1:0] root_counts;
  logic [2:0]    count_sum;
  logic [1:0]    codeword_roots;
  logic          mismatch;
  logic          frame_mismatch;

  assign frame_start = efec_word & rq_first;
  assign count_sum = {1'b0, root_counts[count_codeword]} + {1'b0, word_roots};
  assign codeword_roots = count_sum[2] ? 2'd3 : count_sum[1:0];
  assign mismatch = count_valid && count_final && codeword_roots != count_degree;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      root_counts <= '0;
    end else begin
      for (int j = 0; j < 128; j++) begin
        if (frame_start) begin
          root_counts[j] <= 2'd0;
        end else if (count_valid && count_codeword == 7'(j)) begin
          root_counts[j] <= count_final ? 2'd0 : codeword_roots;
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      uncorrectable_pulse <= 1'b0;
      uncorrectable_tag <= 1'b0;
      frame_mismatch <= 1'b0;
      s2_uncorrectable_event <= 1'b0;
    end else begin
      uncorrectable_pulse <= mismatch;
      if (mismatch) begin
        uncorrectable_tag <= count_tag;
      end
      s2_uncorrectable_event <= count_end & (frame_mismatch | mismatch);
      if (count_end) begin
        frame_mismatch <= 1'b0;
      end else if (mismatch) begin
        frame_mismatch <= 1'b1;
      end
    end
  end

endmodule
