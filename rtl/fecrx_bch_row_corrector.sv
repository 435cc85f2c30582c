// Release of the stage-one corrections of a row, from the roots held in bch_row_search.
// Only a lane whose root count equals its degree is released. Its bits go two ways, each with its
// own pending mask: one bit a cycle to bch_frame_update (s1_fix), and through a merge register to
// the frame buffer's write-back port, where roots of one word that follow each other become one
// flip mask. The buffer returns the old word of every write-back, which gives the corrected ones
// and zeros; they are reported with the uncorrectable lanes once row 3 of a frame is done.
module fecrx_bch_row_corrector
  import fecrx_pkg::*;
(
  input  logic          clock,
  input  logic          reset_n,

  input  logic          row_valid,
  input  logic          frame_abort,
  input  logic          abort_tag,

  input  logic          search_live,
  input  logic [1:0]    search_row,
  input  logic          search_tag,
  input  logic [12:0]   search_address,
  input  logic [31:0]   lane_done,
  input  logic [31:0]   lane_release,
  input  logic [95:0]   root_valid,
  input  logic [959:0]  root_position,

  output logic          wb_valid,
  output logic [12:0]   wb_address,
  output logic [31:0]   wb_flip,
  input  logic          wb_ready,
  input  logic          wb_old_valid,
  input  logic [31:0]   wb_old_data,
  input  logic [31:0]   wb_old_flip,

  output logic          s1_fix_valid,
  output logic [1:0]    s1_fix_row,
  output logic [9:0]    s1_fix_col,
  output logic [4:0]    s1_fix_bit,
  output logic          s1_fix_tag,

  output logic          s1_count_valid,
  output logic          s1_count_tag,
  output logic [9:0]    s1_ones,
  output logic [9:0]    s1_zeros,
  output logic [7:0]    s1_uncorrectable
);

  localparam int LANES = 32;
  localparam logic [127:0] LANE_MAJOR_SLOTS = {32{4'b0111}};

  // Lowest set bit of a 32-bit group as {found, index}, by a tree of pairs
  function automatic logic [5:0] lowest_set(input logic [31:0] bits);
    logic [31:0] found;
    logic [4:0]  index [32];
    found = bits;
    for (int n = 0; n < 32; n++) begin
      index[n] = '0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int n = 0; n < (16 >> level); n++) begin
        index[n] = found[2 * n] ? index[2 * n] : (index[2 * n + 1] | 5'(1 << level));
        found[n] = found[2 * n] | found[2 * n + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Bit n set when any bit below n is set: a parallel prefix, five OR levels deep. The lowest set
  // bit is the one set bit without a set bit below it, so it is cleared without decoding its index.
  function automatic logic [31:0] any_below(input logic [30:0] bits);
    logic [31:0] prefix;
    prefix = {bits, 1'b0};
    for (int level = 0; level < 5; level++) begin
      for (int n = 31; n >= (1 << level); n--) begin
        prefix[n] = prefix[n] | prefix[n - (1 << level)];
      end
    end
    return prefix;
  endfunction

  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [5:0] total;
    total = '0;
    for (int n = 0; n < 32; n++) begin
      total = total + {5'd0, bits[n]};
    end
    return total;
  endfunction

  // Roots indexed {lane, slot} for the fix stream and {slot, lane} for the write-back; slot 3 is
  // never used. Taking the write-back slot by slot lines up equal words of different lanes, so a
  // wholly wrong word becomes one request.
  logic [127:0] released;
  logic [127:0] released_by_slot;
  logic [9:0]   position [128];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    for (genvar slot = 0; slot < 4; slot++) begin : slots
      if (slot < 3) begin : used
        assign released[4 * lane + slot] = lane_done[lane] && lane_release[lane] && root_valid[3 * lane + slot];
        assign released_by_slot[32 * slot + lane] = released[4 * lane + slot];
        assign position[4 * lane + slot] = root_position[10 * (3 * lane + slot) +: 10];
      end else begin : unused
        assign released[4 * lane + slot] = 1'b0;
        assign released_by_slot[32 * slot + lane] = 1'b0;
        assign position[4 * lane + slot] = '0;
      end
    end
  end

  // The row ends for the corrector at an abort of its frame, or when the next row takes the
  // search. Leftovers of a row are dropped then (the second case only under endless write-back
  // stalls).
  logic kill;
  logic flush;
  logic clear;
  logic release_enable;

  assign kill = frame_abort && search_live && (abort_tag == search_tag);
  assign flush = row_valid;
  assign clear = kill || flush;
  assign release_enable = search_live && !kill;

  // Word number of a held root: the search stores 4 x (cycle count) + position, lane k runs k
  // cycles late, and the word number is below 1024, so ten bits carry it
  function automatic logic [9:0] root_column(input logic [9:0] stored, input logic [4:0] lane);
    return stored - {3'd0, lane, 2'd0};
  endfunction

  // Stage-two fix stream
  // The pending roots fall into four groups of 32. Each group picks its lowest root into a slot of
  // its own whenever that slot is empty, and the lowest full slot is taken each cycle. A pick over
  // 128 bits in one cycle was too deep for the clock; a group refills every second cycle, and any
  // two groups with roots keep the stream at one root a cycle.
  logic [127:0] fix_pending;
  logic [3:0]   fix_slot_valid;
  logic [4:0]   fix_slot_index [4];
  logic [3:0]   fix_take;
  logic         fix_index_valid;
  logic [6:0]   fix_index;

  assign fix_take[0] = fix_slot_valid[0];
  assign fix_take[1] = fix_slot_valid[1] && !fix_slot_valid[0];
  assign fix_take[2] = fix_slot_valid[2] && (fix_slot_valid[1:0] == 2'b00);
  assign fix_take[3] = fix_slot_valid[3] && (fix_slot_valid[2:0] == 3'b000);

  for (genvar group = 0; group < 4; group++) begin : fix_groups
    logic [31:0] bits;
    logic [5:0]  pick;
    logic [31:0] below;

    assign bits = fix_pending[32 * group +: 32];
    assign pick = lowest_set(bits);
    assign below = any_below(bits[30:0]);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        fix_pending[32 * group +: 32] <= '0;
        fix_slot_valid[group] <= 1'b0;
        fix_slot_index[group] <= '0;
      end else if (clear) begin
        fix_pending[32 * group +: 32] <= '0;
        fix_slot_valid[group] <= 1'b0;
      end else begin
        if (!fix_slot_valid[group]) begin
          fix_pending[32 * group +: 32] <= ((bits & below) | (released[32 * group +: 32] & {32{release_enable}})) & LANE_MAJOR_SLOTS[32 * group +: 32];
          fix_slot_valid[group] <= pick[5];
          fix_slot_index[group] <= pick[4:0];
        end else begin
          fix_pending[32 * group +: 32] <= (bits | (released[32 * group +: 32] & {32{release_enable}})) & LANE_MAJOR_SLOTS[32 * group +: 32];
          if (fix_take[group]) begin
            fix_slot_valid[group] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fix_index_valid <= 1'b0;
      fix_index <= '0;
    end else if (clear) begin
      fix_index_valid <= 1'b0;
    end else begin
      fix_index_valid <= fix_slot_valid != 4'd0;
      if (fix_take[0]) begin
        fix_index <= {2'd0, fix_slot_index[0]};
      end else if (fix_take[1]) begin
        fix_index <= {2'd1, fix_slot_index[1]};
      end else if (fix_take[2]) begin
        fix_index <= {2'd2, fix_slot_index[2]};
      end else begin
        fix_index <= {2'd3, fix_slot_index[3]};
      end
    end
  end

  // The root is fetched in one cycle and turned into a word number in the next
  logic       fix_fetch_valid;
  logic [9:0] fix_position;
  logic [4:0] fix_lane;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fix_fetch_valid <= 1'b0;
      fix_position <= '0;
      fix_lane <= '0;
      s1_fix_valid <= 1'b0;
      s1_fix_row <= '0;
      s1_fix_col <= '0;
      s1_fix_bit <= '0;
      s1_fix_tag <= 1'b0;
    end else begin
      fix_fetch_valid <= fix_index_valid && !clear;
      fix_position <= position[fix_index];
      fix_lane <= fix_index[6:2];
      s1_fix_valid <= fix_fetch_valid && !clear;
      s1_fix_row <= search_row;
      s1_fix_col <= root_column(fix_position, fix_lane);
      s1_fix_bit <= fix_lane;
      s1_fix_tag <= search_tag;
    end
  end

  // Write-back: pick, column, merge, request
  logic [127:0] write_pending;
  logic         pick_valid;
  logic [6:0]   pick_index;
  logic         fetch_valid;
  logic [9:0]   fetch_position;
  logic [4:0]   fetch_lane;
  logic         column_valid;
  logic [9:0]   column;
  logic [4:0]   column_lane;
  logic         merge_valid;
  logic [9:0]   merge_column;
  logic [31:0]  merge_flip;
  logic [9:0]   request_column;
  logic         last_accepted;
  logic [9:0]   last_column;
  logic         accept;
  logic         same_word;
  logic         hazard;
  logic         merge_move;
  logic         column_move;
  logic         fetch_move;
  logic         pick_move;
  logic         pick_take;

  assign accept = wb_valid && wb_ready;
  assign same_word = merge_valid && (merge_column == column);

  // A word may be asked again only three cycles after its last request was accepted, since the
  // buffer writes it back two cycles after reading it
  assign hazard = (wb_valid && (request_column == merge_column)) || (last_accepted && (last_column == merge_column));

  // Each stage moves only into a stage that is empty at the start of the cycle, so no ready signal
  // runs back through the stages in one cycle. That halves the stages' rate, and the buffer takes
  // a new word at most every third cycle anyway.
  assign merge_move = merge_valid && !wb_valid && !hazard && !(column_valid && same_word);
  assign column_move = column_valid && (!merge_valid || same_word);
  assign fetch_move = fetch_valid && !column_valid;
  assign pick_move = pick_valid && !fetch_valid;
  assign pick_take = !pick_valid || pick_move;

  // The pending roots of the three used slots are picked a slot group at a time, as in the fix
  // stream, and the pick stage takes the lowest full group slot when it can move.
  logic [2:0] write_slot_valid;
  logic [4:0] write_slot_index [3];
  logic [2:0] write_take;

  assign write_take[0] = pick_take && write_slot_valid[0];
  assign write_take[1] = pick_take && write_slot_valid[1] && !write_slot_valid[0];
  assign write_take[2] = pick_take && write_slot_valid[2] && (write_slot_valid[1:0] == 2'b00);
  assign write_pending[127:96] = '0;

  for (genvar group = 0; group < 3; group++) begin : write_groups
    logic [31:0] bits;
    logic [5:0]  pick;
    logic [31:0] below;

    assign bits = write_pending[32 * group +: 32];
    assign pick = lowest_set(bits);
    assign below = any_below(bits[30:0]);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        write_pending[32 * group +: 32] <= '0;
        write_slot_valid[group] <= 1'b0;
        write_slot_index[group] <= '0;
      end else if (clear) begin
        write_pending[32 * group +: 32] <= '0;
        write_slot_valid[group] <= 1'b0;
      end else begin
        if (!write_slot_valid[group]) begin
          write_pending[32 * group +: 32] <= (bits & below) | (released_by_slot[32 * group +: 32] & {32{release_enable}});
          write_slot_valid[group] <= pick[5];
          write_slot_index[group] <= pick[4:0];
        end else begin
          write_pending[32 * group +: 32] <= bits | (released_by_slot[32 * group +: 32] & {32{release_enable}});
          if (write_take[group]) begin
            write_slot_valid[group] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      pick_index <= '0;
    end else if (clear) begin
      pick_valid <= 1'b0;
    end else if (pick_take) begin
      pick_valid <= write_slot_valid != 3'd0;
      if (write_slot_valid[0]) begin
        pick_index <= {2'd0, write_slot_index[0]};
      end else if (write_slot_valid[1]) begin
        pick_index <= {2'd1, write_slot_index[1]};
      end else begin
        pick_index <= {2'd2, write_slot_index[2]};
      end
    end
  end


  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      fetch_position <= '0;
      fetch_lane <= '0;
    end else if (clear) begin
      fetch_valid <= 1'b0;
    end else if (pick_move) begin
      fetch_valid <= 1'b1;
      fetch_position <= position[{pick_index[4:0], pick_index[6:5]}];
      fetch_lane <= pick_index[4:0];
    end else if (fetch_move) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      column_valid <= 1'b0;
      column <= '0;
      column_lane <= '0;
    end else if (clear) begin
      column_valid <= 1'b0;
    end else if (fetch_move) begin
      column_valid <= 1'b1;
      column <= root_column(fetch_position, fetch_lane);
      column_lane <= fetch_lane;
    end else if (column_move) begin
      column_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
      merge_column <= '0;
      merge_flip <= '0;
    end else if (clear) begin
      merge_valid <= 1'b0;
    end else if (column_valid && same_word) begin
      merge_flip[column_lane] <= 1'b1;
    end else if (merge_move) begin
      merge_valid <= 1'b0;
    end else if (!merge_valid) begin
      merge_valid <= column_valid;
      merge_column <= column;
      merge_flip <= 32'd1 << column_lane;
    end
  end

  // Ring address of the word
  logic [13:0] address_sum;
  logic [12:0] address_wrapped;

  assign address_sum = {1'b0, search_address} + {4'd0, merge_column};
  assign address_wrapped = address_sum[12:0] - 13'(RING_WORDS);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      wb_valid <= 1'b0;
      wb_address <= '0;
      wb_flip <= '0;
      request_column <= '0;
      last_accepted <= 1'b0;
      last_column <= '0;
    end else begin
      if (clear) begin
        wb_valid <= 1'b0;
      end else if (merge_move) begin
        wb_valid <= 1'b1;
        wb_address <= (address_sum >= 14'(RING_WORDS)) ? address_wrapped : address_sum[12:0];
        wb_flip <= merge_flip;
        request_column <= merge_column;
      end else if (wb_ready) begin
        wb_valid <= 1'b0;
      end
      last_accepted <= accept;
      last_column <= request_column;
    end
  end

  // Outstanding write-backs; those of a killed frame come back uncounted
  logic [2:0] outstanding;
  logic [2:0] outstanding_next;
  logic [2:0] discard;
  logic       counted_return;

  assign outstanding_next = outstanding + {2'd0, accept} - {2'd0, wb_old_valid};
  assign counted_return = wb_old_valid && (discard == 3'd0) && !kill;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      outstanding <= '0;
      discard <= '0;
    end else begin
      outstanding <= outstanding_next;
      if (kill) begin
        discard <= outstanding_next;
      end else if (wb_old_valid && (discard != 3'd0)) begin
        discard <= discard - 3'd1;
      end
    end
  end

  // Counts
  logic        masks_valid;
  logic [31:0] ones_mask;
  logic [31:0] zeros_mask;
  logic        sums_valid;
  logic [5:0]  ones_sum;
  logic [5:0]  zeros_sum;
  logic [9:0]  frame_ones;
  logic [9:0]  frame_zeros;
  logic [7:0]  frame_uncorrectable;
  logic        uncorrectable_lane;

  // Lanes finish one a cycle, so one increment a cycle covers them
  assign uncorrectable_lane = |(lane_done & ~lane_release) && release_enable;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      masks_valid <= 1'b0;
      ones_mask <= '0;
      zeros_mask <= '0;
      sums_valid <= 1'b0;
      ones_sum <= '0;
      zeros_sum <= '0;
    end else begin
      masks_valid <= counted_return;
      ones_mask <= wb_old_data & wb_old_flip;
      zeros_mask <= ~wb_old_data & wb_old_flip;
      sums_valid <= masks_valid && !kill;
      ones_sum <= count_ones(ones_mask);
      zeros_sum <= count_ones(zeros_mask);
    end
  end

  always_ff @(posedge clock) begin
    assert ((lane_done & (lane_done - 32'd1)) == 32'd0)
      else $error("bch_row_corrector: two lanes finished in one cycle");
  end

  // Report once row 3 is searched, released and written back
  logic row_searched;
  logic reported;
  logic idle;
  logic report;

  assign idle = (fix_pending == '0) && (fix_slot_valid == 4'd0) && !fix_index_valid && !fix_fetch_valid
                && (write_pending == '0) && (write_slot_valid == 3'd0) && !pick_valid && !fetch_valid && !column_valid
                && !merge_valid && !wb_valid && (outstanding == 3'd0) && !masks_valid && !sums_valid;
  assign report = search_live && (search_row == 2'd3) && !reported && ((row_searched && idle) || flush);

  always_ff @(posedge clock) begin
    if (flush) begin
      assert ((write_pending == '0) && (write_slot_valid == 3'd0) && !pick_valid && !fetch_valid && !column_valid
              && !merge_valid && !wb_valid)
        else $error("bch_row_corrector: write-back of a row still busy when the next row arrives");
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row_searched <= 1'b0;
      reported <= 1'b0;
    end else if (flush) begin
      row_searched <= 1'b0;
      reported <= 1'b0;
    end else begin
      if (lane_done[LANES - 1] && search_live) begin
        row_searched <= 1'b1;
      end
      if (report) begin
        reported <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_ones <= '0;
      frame_zeros <= '0;
      frame_uncorrectable <= '0;
      s1_count_valid <= 1'b0;
      s1_count_tag <= 1'b0;
      s1_ones <= '0;
      s1_zeros <= '0;
      s1_uncorrectable <= '0;
    end else begin
      s1_count_valid <= report;
      if (report) begin
        s1_count_tag <= search_tag;
        s1_ones <= frame_ones;
        s1_zeros <= frame_zeros;
        s1_uncorrectable <= frame_uncorrectable;
      end
      if (kill || report) begin
        frame_ones <= '0;
        frame_zeros <= '0;
        frame_uncorrectable <= '0;
      end else begin
        if (sums_valid) begin
          frame_ones <= frame_ones + 10'(ones_sum);
          frame_zeros <= frame_zeros + 10'(zeros_sum);
        end
        if (uncorrectable_lane) begin
          frame_uncorrectable <= frame_uncorrectable + 8'd1;
        end
      end
    end
  end

endmodule
