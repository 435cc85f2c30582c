// Stage-two syndromes S1, S3, S5 per codeword: each released stage-one bit adds alpha^(i*degree),
// and the raw syndromes of a whole EFEC frame are XORed in at once at the hand-off. Starting
// STAGE_TWO_SOLVE_START cycles after every whole frame's last word, codeword j is read and cleared
// in cycle j of a sweep. For an EFEC frame it goes to the solver and its locator to the list RAM.
module fecrx_bch_frame_update
  import fecrx_pkg::*;
  import fecrx_gf1024_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   test_enable,

  input  logic                   fb_valid,
  input  logic                   fb_first,
  input  logic                   fb_last,
  input  logic                   fb_mode,
  input  logic                   fb_tag,
  input  logic                   frame_abort,
  input  logic                   abort_tag,
  input  logic [11:0]            abort_word,

  input  logic                   s1_fix_valid,
  input  logic [1:0]             s1_fix_row,
  input  logic [9:0]             s1_fix_col,
  input  logic [4:0]             s1_fix_bit,
  input  logic                   s1_fix_tag,

  input  logic                   handoff_valid,
  input  logic [127:0][29:0]     handoff_syndromes,

  output logic                   solve_valid,
  output logic [9:0]             solve_s1,
  output logic [9:0]             solve_s3,
  output logic [9:0]             solve_s5,
  output logic [7:0]             solve_id,

  input  logic                   sigma_valid,
  input  logic [9:0]             sigma1,
  input  logic [9:0]             sigma2,
  input  logic [9:0]             sigma3,
  input  logic [1:0]             sigma_degree,
  input  logic [7:0]             sigma_id,

  output logic                   wr_enable,
  output logic [7:0]             wr_address,
  output logic [31:0]            wr_data
);

  localparam int PAYLOAD_WORDS = 956;
  localparam int PARITY_END = 988;
  localparam int SWEEP_END = STAGE_TWO_SOLVE_START + 127;

  function automatic logic [31:0][29:0] bit_table();
    logic [31:0][29:0] powers;
    for (int b = 0; b < 32; b++) begin
      powers[b] = {ALPHA[5 * b], ALPHA[3 * b], ALPHA[b]};
    end
    return powers;
  endfunction

  localparam logic [31:0][29:0] BIT_POWERS = bit_table();

  // Frame events
  logic          frame_end;
  logic          efec_after_gfec;
  logic          late_abort;
  logic          clear_all;
  logic          last_mode;

  assign frame_end = fb_valid & fb_last;
  assign efec_after_gfec = fb_valid & fb_first & fb_mode & !last_mode;
  assign late_abort = frame_abort && abort_word >= 12'(ROW_WORDS);
  assign clear_all = efec_after_gfec | late_abort;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      last_mode <= 1'b0;
    end else if (fb_valid && fb_first) begin
      last_mode <= fb_mode;
    end
  end

  // Fixes of an aborted frame
  // Fixes tagged like the cut frame are dropped until a new frame with that tag starts, so that a
  // release still in flight at the abort cannot reach the cleared entries.
  logic          drop_active;
  logic          drop_tag;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drop_active <= 1'b0;
      drop_tag <= 1'b0;
    end else if (frame_abort) begin
      drop_active <= 1'b1;
      drop_tag <= abort_tag;
    end else if (fb_valid && fb_first && fb_tag == drop_tag) begin
      drop_active <= 1'b0;
    end
  end

  // Fix position
  logic [11:0]   row_start;
  logic [11:0]   payload_index;
  logic          payload_fix;
  logic          parity_fix;
  logic [6:0]    pair_codeword;
  logic [3:0]    pair_number;
  logic [3:0]    pairs_left;
  logic [4:0]    parity_offset;
  logic [4:0]    fix_position;
  logic [6:0]    fix_codeword;

  always_comb begin
    case (s1_fix_row)
      2'd0: row_start = 12'd0;
      2'd1: row_start = 12'(PAYLOAD_WORDS);
      2'd2: row_start = 12'(2 * PAYLOAD_WORDS);
      default: row_start = 12'(3 * PAYLOAD_WORDS);
    endcase
  end

  assign payload_index = row_start + {2'b00, s1_fix_col};
  assign payload_fix = s1_fix_col < 10'(PAYLOAD_WORDS);
  assign parity_fix = !payload_fix && s1_fix_col < 10'(PARITY_END) && s1_fix_bit < 5'd30;
  assign pair_codeword = payload_index[7:1];
  assign pair_number = payload_index[11:8];
  assign pairs_left = (pair_codeword[6:3] == 4'hf ? 4'd13 : 4'd14) - pair_number;
  assign parity_offset = s1_fix_col[4:0] + 5'd4;

  always_comb begin
    if (payload_fix) begin
      fix_position = {pairs_left, !payload_index[0]} + 5'd1;
      fix_codeword = pair_codeword;
    end else begin
      fix_position = 5'd0;
      fix_codeword = {s1_fix_row, parity_offset};
    end
  end

  // Stage 1: position
  logic          place_valid;
  logic          place_tag;
  logic [4:0]    place_position;
  logic [4:0]    place_bit;
  logic [6:0]    place_codeword;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= s1_fix_valid & (payload_fix | parity_fix);
    end
  end

  always_ff @(posedge clock) begin
    if (s1_fix_valid) begin
      place_tag <= s1_fix_tag;
      place_position <= fix_position;
      place_bit <= s1_fix_bit;
      place_codeword <= fix_codeword;
    end
  end

  // Stage 2: powers of the base and of the bit
  logic          weight_valid;
  logic          weight_tag;
  logic [6:0]    weight_codeword;
  logic [29:0]   weight_base;
  logic [29:0]   weight_bit;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= place_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (place_valid) begin
      weight_tag <= place_tag;
      weight_codeword <= place_codeword;
      weight_base <= STAGE_TWO_BASE_POWERS[place_position];
      weight_bit <= BIT_POWERS[place_bit];
    end
  end

  // Stage 3: alpha^(i*degree), through a queue of two
  // The hand-off cycle uses every entry's adder, so a term due then is held one cycle in the queue.
  // One hand-off a frame against at most one term a cycle keeps the queue within two.
  logic [29:0]   product;
  logic          term_valid;
  logic          term_tag;
  logic [6:0]    term_codeword;
  logic [29:0]   term;
  logic          spare_valid;
  logic          spare_tag;
  logic [6:0]    spare_codeword;
  logic [29:0]   spare_term;
  logic          term_apply;
  logic          term_live;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      product[10*i +: 10] = gf1024_multiply(weight_base[10*i +: 10], weight_bit[10*i +: 10]);
    end
  end

  assign term_apply = term_valid & !handoff_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      term_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (term_apply || !term_valid) begin
      term_valid <= spare_valid | weight_valid;
      spare_valid <= spare_valid & weight_valid;
    end else begin
      spare_valid <= spare_valid | weight_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (term_apply || !term_valid) begin
      if (spare_valid) begin
        term_tag <= spare_tag;
        term_codeword <= spare_codeword;
        term <= spare_term;
      end else begin
        term_tag <= weight_tag;
        term_codeword <= weight_codeword;
        term <= product;
      end
    end
    if (weight_valid && (spare_valid || (term_valid && !term_apply))) begin
      spare_tag <= weight_tag;
      spare_codeword <= weight_codeword;
      spare_term <= product;
    end
  end

  always_ff @(posedge clock) begin
    assert (!(term_valid && !term_apply && spare_valid && weight_valid))
      else $error("bch_frame_update: term queue overflow");
  end

  assign term_live = term_apply && !(drop_active && term_tag == drop_tag);

  // Sweep
  logic          sweep_active;
  logic [9:0]    sweep_cycle;
  logic          sweep_mode;
  logic          sweep_tag;
  logic          read_active;
  logic [6:0]    read_codeword;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_active <= 1'b0;
      sweep_cycle <= '0;
      sweep_mode <= 1'b0;
      sweep_tag <= 1'b0;
    end else if (frame_end) begin
      sweep_active <= 1'b1;
      sweep_cycle <= 10'd1;
      sweep_mode <= fb_mode;
      sweep_tag <= fb_tag;
    end else if (sweep_active) begin
      sweep_active <= sweep_cycle != 10'(SWEEP_END);
      sweep_cycle <= sweep_cycle + 10'd1;
    end
  end

  assign read_active = sweep_active && sweep_cycle >= 10'(STAGE_TWO_SOLVE_START);
  assign read_codeword = 7'(sweep_cycle - 10'(STAGE_TWO_SOLVE_START));

  // Update array
  // One clock gate an entry. No reset: the first EFEC frame after reset clears the array
  // (last_mode resets to GFEC).
  // A fix landing on the entry being read is added to the value sent, so the entry still ends
  // cleared and the fix is not lost.
  logic [127:0][29:0] entries;
  logic [127:0]  entry_clear;
  logic [127:0]  entry_enable;
  logic [127:0]  entry_clock;
  logic [29:0]   read_entry;
  logic [29:0]   read_value;

  assign read_entry = entries[read_codeword];
  assign read_value = read_entry ^ (term_live && term_codeword == read_codeword ? term : 30'd0);

  always_comb begin
    for (int j = 0; j < 128; j++) begin
      entry_clear[j] = clear_all || (read_active && read_codeword == 7'(j));
      entry_enable[j] = entry_clear[j] || handoff_valid || (term_live && term_codeword == 7'(j));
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
      syndromes <= entry_clear[j] ? 30'd0 : syndromes ^ (handoff_valid ? handoff_syndromes[j] : term);
    end

    assign entries[j] = syndromes;
  end

  // Solver requests
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      solve_valid <= 1'b0;
    end else begin
      solve_valid <= read_active & sweep_mode;
    end
  end

  always_ff @(posedge clock) begin
    if (read_active && sweep_mode) begin
      solve_s1 <= read_value[9:0];
      solve_s3 <= read_value[19:10];
      solve_s5 <= read_value[29:20];
      solve_id <= {1'b1, read_codeword};
    end
  end

  // Locator writes
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      wr_enable <= 1'b0;
    end else begin
      wr_enable <= sigma_valid & sigma_id[7];
    end
  end

  always_ff @(posedge clock) begin
    if (sigma_valid && sigma_id[7]) begin
      wr_address <= {sweep_tag, sigma_id[6:0]};
      wr_data <= {sigma_degree, sigma3, sigma2, sigma1};
    end
  end

endmodule
