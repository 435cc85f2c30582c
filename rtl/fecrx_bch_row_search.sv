// Stage-one Chien search, four positions a cycle in each of the 32 lanes.
// A lane starts in the cycle after its sigma arrives, so lane k runs k cycles behind lane 0 and
// finishes alone, one lane a cycle. Each lane keeps up to three roots as 4 x (shared cycle count)
// + position, modulo 1024; the word number is that value minus 4k, which the corrector subtracts.
// Roots stay until the lane is loaded again for the next row.
module fecrx_bch_row_search
  import fecrx_pkg::*;
  import fecrx_gf1024_pkg::*;
(
  input  logic          clock,
  input  logic          reset_n,

  input  logic          row_valid,
  input  logic [1:0]    row_number,
  input  logic          row_tag,
  input  logic [12:0]   row_address,

  input  logic          sigma_valid,
  input  logic [9:0]    sigma1,
  input  logic [9:0]    sigma2,
  input  logic [9:0]    sigma3,
  input  logic [1:0]    sigma_degree,
  input  logic [7:0]    sigma_id,

  input  logic          frame_abort,
  input  logic          abort_tag,

  output logic          search_live,
  output logic [1:0]    search_row,
  output logic          search_tag,
  output logic [12:0]   search_address,

  output logic [31:0]   lane_done,
  output logic [31:0]   lane_release,
  output logic [95:0]   root_valid,
  output logic [959:0]  root_position
);

  localparam int LANES = 32;
  localparam int STEPS = ROW_WORDS / 4;
  localparam int FIRST_DEGREE = ROW_WORDS - 1;

  // Row context
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      search_live <= 1'b0;
      search_row <= '0;
      search_tag <= 1'b0;
      search_address <= '0;
    end else if (row_valid) begin
      search_live <= !(frame_abort && (abort_tag == row_tag));
      search_row <= row_number;
      search_tag <= row_tag;
      search_address <= row_address;
    end else if (frame_abort && (abort_tag == search_tag)) begin
      search_live <= 1'b0;
    end
  end

  // Lane load: sigma_i alpha^(-1019 i) is the term of the first position, degree 1019
  logic       load;
  logic [4:0] load_lane;
  logic [9:0] start1;
  logic [9:0] start2;
  logic [9:0] start3;

  assign load = sigma_valid && (sigma_id[7:5] == 3'd0) && search_live;
  assign load_lane = sigma_id[4:0];
  assign start1 = gf1024_multiply_alpha_power(sigma1, -FIRST_DEGREE);
  assign start2 = gf1024_multiply_alpha_power(sigma2, -2 * FIRST_DEGREE);
  assign start3 = gf1024_multiply_alpha_power(sigma3, -3 * FIRST_DEGREE);

  // Shared cycle counter, zero in the cycle after lane 0 is loaded
  logic [8:0] cycle_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle_count <= '1;
    end else if (load && (load_lane == 5'd0)) begin
      cycle_count <= '0;
    end else if (cycle_count != '1) begin
      cycle_count <= cycle_count + 9'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (load && (load_lane != 5'd0)) begin
      assert (cycle_count == 9'(load_lane) - 9'd1)
        else $error("bch_row_search: lane %0d loaded out of sequence", load_lane);
    end
  end

  localparam logic [9:0] STEP1 = gf1024_alpha_power(4);
  localparam logic [9:0] STEP2 = gf1024_alpha_power(8);
  localparam logic [9:0] STEP3 = gf1024_alpha_power(12);

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic        lane_load;
    logic        active;
    logic [9:0]  term1;
    logic [9:0]  term2;
    logic [9:0]  term3;
    logic [1:0]  degree;
    logic [1:0]  count;
    logic [9:0]  roots [3];
    logic [3:0]  zero;
    logic [1:0]  count_next;
    logic [9:0]  roots_next [3];
    logic        last_step;

    assign lane_load = load && (load_lane == 5'(lane));

    // Four positions: sigma(alpha^-d) for d = degree of the step down to three below it
    for (genvar position = 0; position < 4; position++) begin : positions
      localparam logic [9:0] SHIFT1 = gf1024_alpha_power(position);
      localparam logic [9:0] SHIFT2 = gf1024_alpha_power(2 * position);
      localparam logic [9:0] SHIFT3 = gf1024_alpha_power(3 * position);
      logic [9:0] value;

      assign value = 10'd1 ^ gf1024_multiply(term1, SHIFT1) ^ gf1024_multiply(term2, SHIFT2) ^ gf1024_multiply(term3, SHIFT3);
      assign zero[position] = active && (value == 10'd0);
    end

    // Root insertion, at most three
    always_comb begin
      logic [1:0] filled;
      filled = count;
      roots_next = roots;
      for (int position = 0; position < 4; position++) begin
        if (zero[position] && (filled != 2'd3)) begin
          roots_next[filled] = {cycle_count[7:0], 2'(position)};
          filled = filled + 2'd1;
        end
      end
      count_next = filled;
    end

    assign last_step = active && (cycle_count == 9'(lane + STEPS - 1));

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        active <= 1'b0;
        lane_done[lane] <= 1'b0;
        lane_release[lane] <= 1'b0;
        count <= '0;
        degree <= '0;
      end else if (lane_load) begin
        active <= 1'b1;
        lane_done[lane] <= 1'b0;
        lane_release[lane] <= 1'b0;
        count <= '0;
        degree <= sigma_degree;
      end else begin
        if (last_step) begin
          active <= 1'b0;
          lane_release[lane] <= count_next == degree;
        end
        lane_done[lane] <= last_step && search_live;
        count <= count_next;
      end
    end

    // Terms and roots carry no reset: a lane is loaded before it is active, and roots are only
    // read below the lane's count. The terms keep turning after the search to save the enable
    // multiplexers.
    always_ff @(posedge clock) begin
      if (lane_load) begin
        term1 <= start1;
        term2 <= start2;
        term3 <= start3;
      end else begin
        term1 <= gf1024_multiply(term1, STEP1);
        term2 <= gf1024_multiply(term2, STEP2);
        term3 <= gf1024_multiply(term3, STEP3);
      end
      roots <= roots_next;
    end

    // Flat views for the corrector, index 3 x lane + slot
    for (genvar slot = 0; slot < 3; slot++) begin : slots
      assign root_valid[3 * lane + slot] = count > 2'(slot);
      assign root_position[10 * (3 * lane + slot) +: 10] = roots[slot];
    end
  end

endmodule
