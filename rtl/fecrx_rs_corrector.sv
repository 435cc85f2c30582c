// GFEC readout correction from the list RAM, and the GFEC client port of the list RAM.
// Every codeword keeps a queue of up to four (position, value) entries: the rest of the row in
// readout followed by the first entries of the next row, so a row change looks like any other
// word boundary. List words are fetched in a fixed slot every 8 cycles per codeword (two
// codewords a cycle, one on each read port), which keeps up with the worst burst of one entry a
// codeword every 4 cycles. Locator writes take port A when the fetch leaves it free.
module fecrx_rs_corrector #(
  parameter int LOCATORS = 6
) (
  input  logic                      clock,
  input  logic                      reset_n,

  input  logic                      handoff_valid,
  input  logic [1:0]                handoff_bank,
  input  logic                      handoff_tag,
  input  logic [1:0]                handoff_row,

  input  logic                      frame_abort,
  input  logic                      abort_tag,
  input  logic [11:0]               abort_word,

  input  logic                      rq_valid,
  input  logic [1:0]                rq_row,
  input  logic [9:0]                rq_col,
  input  logic                      rq_mode,
  input  logic                      rq_tag,

  output logic [31:0]               fix_mask,
  output logic                      uncorrectable_pulse,
  output logic                      uncorrectable_tag,

  input  logic [LOCATORS-1:0]       list_write_request,
  input  logic [LOCATORS-1:0][7:0]  list_write_address,
  input  logic [LOCATORS-1:0][31:0] list_write_data,
  input  logic [LOCATORS-1:0]       list_write_status,
  output logic [LOCATORS-1:0]       list_write_grant,

  output logic                      wr_enable,
  output logic [7:0]                wr_address,
  output logic [31:0]               wr_data,
  output logic                      rda_enable,
  output logic [7:0]                rda_address,
  input  logic [31:0]               rda_data,
  output logic                      rdb_enable,
  output logic [7:0]                rdb_address,
  input  logic [31:0]               rdb_data
);

  import fecrx_pkg::*;
  import fecrx_gf256_pkg::*;

  // readout request to visit; the fix mask register adds the last cycle
  localparam int VISIT_STAGES = BUFFER_READ_LATENCY + CORRECTION_LATENCY - 1;
  // fetch decision to read data
  localparam int FETCH_STAGES = LIST_READ_LATENCY + 1;

  localparam logic [1:0] NEXT_EMPTY = 2'd0;
  localparam logic [1:0] NEXT_REQUESTED = 2'd1;
  localparam logic [1:0] NEXT_LOADED = 2'd2;
  localparam logic [1:0] NEXT_USED = 2'd3;

  typedef struct packed {
    logic       valid;
    logic [3:0] codeword;
    logic       status;
    logic       single;
    logic       epoch;
    logic       for_next;
    logic       next_epoch;
    logic       generation;
  } fetch_tag_t;

  // visit pipeline
  logic       pipe_valid [VISIT_STAGES];
  logic [9:0] pipe_col [VISIT_STAGES];
  logic [7:0] pipe_degree [VISIT_STAGES];
  logic [1:0] pipe_row [VISIT_STAGES];
  logic       pipe_tag [VISIT_STAGES];

  logic       visit_valid;
  logic [9:0] visit_col;
  logic [7:0] visit_degree;
  logic [1:0] visit_row;
  logic       visit_tag;
  logic [1:0] visit_group;
  logic       visit_first;
  logic       visit_matches_target;

  // row records, one per list bank
  logic       record_used [3];
  logic       record_tag [3];
  logic [1:0] record_row [3];
  logic [4:0] record_status_count [3];
  logic [1:0] allocation_next;
  logic       handoff_aborted;
  logic       record_aborted [3];

  logic       target_valid;
  logic [1:0] target_bank;
  logic       target_tag;
  logic [1:0] target_row;
  logic [1:0] target_pointer;
  logic       target_generation;
  logic       target_abort;
  logic       reading_abort;
  logic       target_select;
  logic       next_epoch;
  logic       reading_valid;
  logic [1:0] reading_bank;

  // per codeword state
  logic [15:0] queue_entry [16][4];
  logic [2:0]  queue_count [16];
  logic        read_active [16];
  logic        read_correctable [16];
  logic [3:0]  read_count [16];
  logic [3:0]  read_left [16];
  logic [1:0]  next_state [16];
  logic        next_correctable [16];
  logic [3:0]  next_count [16];
  logic        fetch_next [16];
  logic [2:0]  fetch_left [16];
  logic [2:0]  fetch_index [16];
  logic [1:0]  fetch_bank [16];
  logic        fetch_odd [16];
  logic        epoch [16];

  logic [15:0] queue_entry_d [16][4];
  logic [2:0]  queue_count_d [16];
  logic        read_active_d [16];
  logic        read_correctable_d [16];
  logic [3:0]  read_count_d [16];
  logic [3:0]  read_left_d [16];
  logic [1:0]  next_state_d [16];
  logic        next_correctable_d [16];
  logic [3:0]  next_count_d [16];
  logic        fetch_next_d [16];
  logic [2:0]  fetch_left_d [16];
  logic [2:0]  fetch_index_d [16];
  logic [1:0]  fetch_bank_d [16];
  logic        fetch_odd_d [16];
  logic        epoch_d [16];

  // B0 hooks: the correction enable and the solved count beside it
  (* keep *) logic       codeword_correction_enable [16];
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic [3:0] codeword_solved_count [16];
  // verilator lint_on UNUSEDSIGNAL

  // fetch
  logic [2:0]  slot;
  logic [3:0]  codeword_even;
  logic [3:0]  codeword_odd;
  logic        want_entry [16];
  logic        want_status [16];
  logic        issue_b_valid;
  logic [3:0]  issue_b_codeword;
  logic        issue_a_valid;
  logic [3:0]  issue_a_codeword;
  logic        issue [16];
  fetch_tag_t  issue_b_tag;
  fetch_tag_t  issue_a_tag;
  logic [7:0]  issue_b_address;
  logic [7:0]  issue_a_address;
  fetch_tag_t  fetch_a_tag [FETCH_STAGES];
  fetch_tag_t  fetch_b_tag [FETCH_STAGES];
  fetch_tag_t  landing_a;
  fetch_tag_t  landing_b;

  logic        hit [16];
  logic [7:0]  lane_fix [4];
  logic        report_active;
  logic        report_enable;

  // list writes
  logic [LOCATORS-1:0] write_candidates;
  logic                write_select_valid;
  logic [LOCATORS-1:0] write_select;
  logic [7:0]          write_select_address;
  logic [31:0]         write_select_data;
  logic                write_select_status;

  // visit pipeline
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < VISIT_STAGES; s++) begin
        pipe_valid[s] <= 1'b0;
        pipe_col[s] <= '0;
        pipe_degree[s] <= '0;
        pipe_row[s] <= '0;
        pipe_tag[s] <= 1'b0;
      end
    end else begin
      pipe_valid[0] <= rq_valid && !rq_mode;
      pipe_col[0] <= rq_col;
      pipe_degree[0] <= 8'd254 - rq_col[9:2];
      pipe_row[0] <= rq_row;
      pipe_tag[0] <= rq_tag;
      for (int s = 1; s < VISIT_STAGES; s++) begin
        pipe_valid[s] <= pipe_valid[s - 1];
        pipe_col[s] <= pipe_col[s - 1];
        pipe_degree[s] <= pipe_degree[s - 1];
        pipe_row[s] <= pipe_row[s - 1];
        pipe_tag[s] <= pipe_tag[s - 1];
      end
    end
  end

  assign visit_valid = pipe_valid[VISIT_STAGES - 1];
  assign visit_col = pipe_col[VISIT_STAGES - 1];
  assign visit_degree = pipe_degree[VISIT_STAGES - 1];
  assign visit_row = pipe_row[VISIT_STAGES - 1];
  assign visit_tag = pipe_tag[VISIT_STAGES - 1];
  assign visit_group = visit_col[1:0];
  assign visit_first = visit_col[9:2] == 8'd0;
  assign visit_matches_target = target_valid && (target_tag == visit_tag) && (target_row == visit_row);

  // aborts
  assign handoff_aborted = frame_abort && (abort_tag == handoff_tag) && row_in_cut_frame(handoff_row, abort_word);

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      record_aborted[r] = frame_abort && record_used[r] && (record_tag[r] == abort_tag) && row_in_cut_frame(record_row[r], abort_word);
    end
  end

  assign target_abort = target_valid && record_aborted[target_bank];
  assign reading_abort = reading_valid && record_aborted[reading_bank];

  // next list row to prefetch, oldest first
  assign target_select = !target_valid && !target_abort && record_used[target_pointer] && !record_aborted[target_pointer]
                         && (record_status_count[target_pointer] == 5'd16)
                         && !(reading_valid && reading_bank == target_pointer);

  // fetch slots: codewords 2s and 2s+1 in slot s; the even one takes port B first
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      want_entry[q] = (fetch_left[q] != 3'd0) && (queue_count[q] <= 3'd2);
      want_status[q] = !want_entry[q] && target_valid && (next_state[q] == NEXT_EMPTY);
    end
    codeword_even = {slot, 1'b0};
    codeword_odd = {slot, 1'b1};
    issue_b_valid = want_entry[codeword_even] || want_status[codeword_even] || want_entry[codeword_odd] || want_status[codeword_odd];
    issue_b_codeword = (want_entry[codeword_even] || want_status[codeword_even]) ? codeword_even : codeword_odd;
    issue_a_valid = (want_entry[codeword_even] || want_status[codeword_even]) && (want_entry[codeword_odd] || want_status[codeword_odd]);
    issue_a_codeword = codeword_odd;
    for (int q = 0; q < 16; q++) begin
      issue[q] = (issue_b_valid && issue_b_codeword == 4'(q)) || (issue_a_valid && issue_a_codeword == 4'(q));
    end
  end

  function automatic fetch_tag_t make_fetch_tag(input logic [3:0] q, input logic entry_word, input logic [2:0] left,
                                                input logic odd, input logic codeword_epoch, input logic for_next,
                                                input logic epoch_of_next, input logic generation);
    fetch_tag_t tag;
    tag.valid = 1'b1;
    tag.codeword = q;
    tag.status = !entry_word;
    tag.single = entry_word && odd && (left == 3'd1);
    tag.epoch = codeword_epoch;
    tag.for_next = for_next;
    tag.next_epoch = epoch_of_next;
    tag.generation = generation;
    return tag;
  endfunction

  always_comb begin
    issue_b_tag = make_fetch_tag(issue_b_codeword, want_entry[issue_b_codeword], fetch_left[issue_b_codeword],
                                 fetch_odd[issue_b_codeword], epoch[issue_b_codeword], fetch_next[issue_b_codeword],
                                 next_epoch, target_generation);
    issue_b_tag.valid = issue_b_valid;
    issue_a_tag = make_fetch_tag(issue_a_codeword, want_entry[issue_a_codeword], fetch_left[issue_a_codeword],
                                 fetch_odd[issue_a_codeword], epoch[issue_a_codeword], fetch_next[issue_a_codeword],
                                 next_epoch, target_generation);
    issue_a_tag.valid = issue_a_valid;
    if (want_entry[issue_b_codeword]) begin
      issue_b_address = list_codeword_base(fetch_bank[issue_b_codeword], issue_b_codeword) + 8'(fetch_index[issue_b_codeword]);
    end else begin
      issue_b_address = list_codeword_base(target_bank, issue_b_codeword);
    end
    if (want_entry[issue_a_codeword]) begin
      issue_a_address = list_codeword_base(fetch_bank[issue_a_codeword], issue_a_codeword) + 8'(fetch_index[issue_a_codeword]);
    end else begin
      issue_a_address = list_codeword_base(target_bank, issue_a_codeword);
    end
  end

  assign landing_a = fetch_a_tag[FETCH_STAGES - 1];
  assign landing_b = fetch_b_tag[FETCH_STAGES - 1];

  // list writes wait for a port A cycle without a fetch; lowest locator first
  always_comb begin
    write_candidates = list_write_request & ~list_write_grant;
    write_select = '0;
    write_select_address = '0;
    write_select_data = '0;
    write_select_status = 1'b0;
    for (int l = LOCATORS - 1; l >= 0; l--) begin
      if (write_candidates[l]) begin
        write_select = '0;
        write_select[l] = 1'b1;
        write_select_address = list_write_address[l];
        write_select_data = list_write_data[l];
        write_select_status = list_write_status[l];
      end
    end
    write_select_valid = !issue_a_valid && (write_candidates != '0);
  end

  // list port registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot <= '0;
      rdb_enable <= 1'b0;
      rdb_address <= '0;
      rda_enable <= 1'b0;
      rda_address <= '0;
      wr_enable <= 1'b0;
      wr_address <= '0;
      wr_data <= '0;
      list_write_grant <= '0;
      for (int s = 0; s < FETCH_STAGES; s++) begin
        fetch_a_tag[s] <= '0;
        fetch_b_tag[s] <= '0;
      end
    end else begin
      slot <= slot + 3'd1;
      rdb_enable <= issue_b_valid;
      rdb_address <= issue_b_address;
      rda_enable <= issue_a_valid;
      rda_address <= issue_a_address;
      wr_enable <= write_select_valid;
      if (write_select_valid) begin
        wr_address <= write_select_address;
        wr_data <= write_select_data;
      end
      list_write_grant <= write_select_valid ? write_select : '0;
      fetch_b_tag[0] <= issue_b_tag;
      fetch_a_tag[0] <= issue_a_tag;
      for (int s = 1; s < FETCH_STAGES; s++) begin
        fetch_b_tag[s] <= fetch_b_tag[s - 1];
        fetch_a_tag[s] <= fetch_a_tag[s - 1];
      end
    end
  end

  // per codeword queue, fetch and row change
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      logic        group_visit;
      logic        landed_b;
      logic        landed_a;
      // verilator lint_off UNUSEDSIGNAL
      fetch_tag_t  landed_tag;
      // verilator lint_on UNUSEDSIGNAL
      logic [31:0] landed_data;
      logic        entry_accept;
      logic        status_accept;
      logic        pop;
      logic [2:0]  kept;
      logic [2:0]  appended;
      logic        leftover;
      logic        switch_over;
      logic [3:0]  visit_left;
      logic [2:0]  next_words;

      queue_entry_d[q] = queue_entry[q];
      queue_count_d[q] = queue_count[q];
      read_active_d[q] = read_active[q];
      read_correctable_d[q] = read_correctable[q];
      read_count_d[q] = read_count[q];
      read_left_d[q] = read_left[q];
      next_state_d[q] = next_state[q];
      next_correctable_d[q] = next_correctable[q];
      next_count_d[q] = next_count[q];
      fetch_next_d[q] = fetch_next[q];
      fetch_left_d[q] = fetch_left[q];
      fetch_index_d[q] = fetch_index[q];
      fetch_bank_d[q] = fetch_bank[q];
      fetch_odd_d[q] = fetch_odd[q];
      epoch_d[q] = epoch[q];
      hit[q] = 1'b0;

      group_visit = visit_valid && (visit_group == 2'(q / 4));
      leftover = (read_left[q] != 4'd0) || (!fetch_next[q] && fetch_left[q] != 3'd0);
      next_words = next_correctable[q] ? 3'((next_count[q] + 4'd1) >> 1) : 3'd0;

      // read data for this codeword
      landed_b = landing_b.valid && landing_b.codeword == 4'(q);
      landed_a = landing_a.valid && landing_a.codeword == 4'(q);
      landed_tag = landed_b ? landing_b : landing_a;
      landed_data = landed_b ? rdb_data : rda_data;
      entry_accept = (landed_b || landed_a) && !landed_tag.status && (landed_tag.epoch == epoch[q])
                     && (!landed_tag.for_next || landed_tag.next_epoch == next_epoch);
      status_accept = (landed_b || landed_a) && landed_tag.status && (next_state[q] == NEXT_REQUESTED)
                      && (landed_tag.generation == target_generation);

      // fetch issued this cycle
      if (issue[q]) begin
        if (want_entry[q]) begin
          fetch_left_d[q] = fetch_left[q] - 3'd1;
          fetch_index_d[q] = fetch_index[q] + 3'd1;
        end else begin
          next_state_d[q] = NEXT_REQUESTED;
        end
      end

      if (status_accept) begin
        next_state_d[q] = NEXT_LOADED;
        next_correctable_d[q] = !landed_data[4];
        next_count_d[q] = landed_data[3:0];
      end

      // compare the head entry with the visited degree; a row's first visit compares against
      // the row it takes over
      switch_over = group_visit && visit_first && visit_matches_target && (next_state[q] == NEXT_LOADED) && !leftover;
      visit_left = switch_over ? (next_correctable[q] ? next_count[q] : 4'd0) : read_left[q];
      pop = 1'b0;
      if (group_visit && (!visit_first || switch_over) && visit_left != 4'd0 && queue_count[q] != 3'd0
          && queue_entry[q][0][15:8] == visit_degree) begin
        hit[q] = 1'b1;
        pop = 1'b1;
      end

      if (pop && !visit_first) begin
        read_left_d[q] = read_left[q] - 4'd1;
      end

      kept = queue_count[q] - 3'(pop);
      appended = entry_accept ? (landed_tag.single ? 3'd1 : 3'd2) : 3'd0;
      if (pop) begin
        for (int i = 0; i < 3; i++) begin
          queue_entry_d[q][i] = queue_entry[q][i + 1];
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (entry_accept && 3'(i) == kept) begin
          queue_entry_d[q][i] = landed_data[31:16];
        end
        if (entry_accept && !landed_tag.single && 3'(i) == kept + 3'd1) begin
          queue_entry_d[q][i] = landed_data[15:0];
        end
      end
      queue_count_d[q] = kept + appended;

      // next row's words follow once every word of the row in readout has landed
      if (!fetch_next[q] && fetch_left[q] == 3'd0 && read_left[q] <= 4'(queue_count[q])
          && next_state[q] == NEXT_LOADED && next_words != 3'd0) begin
        fetch_next_d[q] = 1'b1;
        fetch_left_d[q] = next_words;
        fetch_index_d[q] = 3'd1;
        fetch_bank_d[q] = target_bank;
        fetch_odd_d[q] = next_count[q][0];
      end

      // first visit of a row: take over the next row's status, or read the row uncorrected
      if (group_visit && visit_first) begin
        if (leftover) begin
          // only after a cut readout: drop everything queued and fetch again
          queue_count_d[q] = 3'd0;
          epoch_d[q] = !epoch[q];
          fetch_next_d[q] = 1'b0;
          fetch_left_d[q] = 3'd0;
        end
        if (visit_matches_target && next_state[q] == NEXT_LOADED) begin
          read_active_d[q] = 1'b1;
          read_correctable_d[q] = next_correctable[q];
          read_count_d[q] = next_count[q];
          read_left_d[q] = (next_correctable[q] ? next_count[q] : 4'd0) - 4'(pop);
          next_state_d[q] = NEXT_USED;
          fetch_next_d[q] = 1'b0;
          if (leftover || !fetch_next[q]) begin
            fetch_left_d[q] = next_words;
            fetch_index_d[q] = 3'd1;
            fetch_bank_d[q] = target_bank;
            fetch_odd_d[q] = next_count[q][0];
          end
        end else begin
          read_active_d[q] = 1'b0;
          read_correctable_d[q] = 1'b0;
          read_count_d[q] = 4'd0;
          read_left_d[q] = 4'd0;
        end
      end

      // the row in readout was cut: drop it now, so the next row's entries are queued in time
      if (reading_abort) begin
        read_active_d[q] = 1'b0;
        read_correctable_d[q] = 1'b0;
        read_count_d[q] = 4'd0;
        read_left_d[q] = 4'd0;
        queue_count_d[q] = 3'd0;
        epoch_d[q] = !epoch[q];
        fetch_next_d[q] = 1'b0;
        fetch_left_d[q] = 3'd0;
      end

      // the prefetched row was cut: keep only the row in readout
      if (target_abort) begin
        next_state_d[q] = NEXT_EMPTY;
        if (fetch_next[q]) begin
          fetch_next_d[q] = 1'b0;
          fetch_left_d[q] = 3'd0;
          if (4'(queue_count_d[q]) > read_left_d[q]) begin
            queue_count_d[q] = 3'(read_left_d[q]);
          end
        end
      end

      if (target_select) begin
        next_state_d[q] = NEXT_EMPTY;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int q = 0; q < 16; q++) begin
        queue_count[q] <= '0;
        read_active[q] <= 1'b0;
        read_correctable[q] <= 1'b0;
        read_count[q] <= '0;
        read_left[q] <= '0;
        next_state[q] <= NEXT_EMPTY;
        next_correctable[q] <= 1'b0;
        next_count[q] <= '0;
        fetch_next[q] <= 1'b0;
        fetch_left[q] <= '0;
        fetch_index[q] <= '0;
        fetch_bank[q] <= '0;
        fetch_odd[q] <= 1'b0;
        epoch[q] <= 1'b0;
      end
    end else begin
      queue_count <= queue_count_d;
      read_active <= read_active_d;
      read_correctable <= read_correctable_d;
      read_count <= read_count_d;
      read_left <= read_left_d;
      next_state <= next_state_d;
      next_correctable <= next_correctable_d;
      next_count <= next_count_d;
      fetch_next <= fetch_next_d;
      fetch_left <= fetch_left_d;
      fetch_index <= fetch_index_d;
      fetch_bank <= fetch_bank_d;
      fetch_odd <= fetch_odd_d;
      epoch <= epoch_d;
    end
  end

  // Queue entries need no reset: queue_count says which are valid.
  always_ff @(posedge clock) begin
    queue_entry <= queue_entry_d;
  end

  // records, prefetch target and the row in readout
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int r = 0; r < 3; r++) begin
        record_used[r] <= 1'b0;
        record_tag[r] <= 1'b0;
        record_row[r] <= '0;
        record_status_count[r] <= '0;
      end
      allocation_next <= '0;
      target_valid <= 1'b0;
      target_bank <= '0;
      target_tag <= 1'b0;
      target_row <= '0;
      target_pointer <= '0;
      target_generation <= 1'b0;
      next_epoch <= 1'b0;
      reading_valid <= 1'b0;
      reading_bank <= '0;
    end else begin
      if (write_select_valid && write_select_status) begin
        record_status_count[list_bank_of(write_select_address)] <= record_status_count[list_bank_of(write_select_address)] + 5'd1;
      end

      // a cut row in readout is no longer retired later, because its bank may be handed off again
      for (int r = 0; r < 3; r++) begin
        if (record_aborted[r]) begin
          record_used[r] <= 1'b0;
        end
      end
      if (reading_abort) begin
        reading_valid <= 1'b0;
      end

      // a row change retires the row read before it
      if (visit_valid && visit_col == 10'd3) begin
        if (reading_valid) begin
          record_used[reading_bank] <= 1'b0;
        end
        reading_valid <= visit_matches_target;
        if (visit_matches_target) begin
          reading_bank <= target_bank;
          target_valid <= 1'b0;
        end
      end

      if (handoff_valid) begin
        record_used[handoff_bank] <= !handoff_aborted;
        record_tag[handoff_bank] <= handoff_tag;
        record_row[handoff_bank] <= handoff_row;
        record_status_count[handoff_bank] <= '0;
        allocation_next <= (handoff_bank == 2'd2) ? 2'd0 : handoff_bank + 2'd1;
      end

      if (target_abort) begin
        target_valid <= 1'b0;
        next_epoch <= !next_epoch;
      end

      // skip holes left by cut rows; wait at the bank of the next hand-off
      if (target_select) begin
        target_valid <= 1'b1;
        target_bank <= target_pointer;
        target_tag <= record_tag[target_pointer];
        target_row <= record_row[target_pointer];
        target_generation <= !target_generation;
        target_pointer <= (target_pointer == 2'd2) ? 2'd0 : target_pointer + 2'd1;
      end else if (!target_valid && !record_used[target_pointer] && target_pointer != allocation_next) begin
        target_pointer <= (target_pointer == 2'd2) ? 2'd0 : target_pointer + 2'd1;
      end
    end
  end

  // fix mask and uncorrectable report
  always_comb begin
    // a row's first visit already uses the status of the row it takes over
    for (int q = 0; q < 16; q++) begin
      if (visit_valid && visit_first && visit_group == 2'(q / 4)) begin
        codeword_correction_enable[q] = next_correctable[q];
        codeword_solved_count[q] = next_count[q];
      end else begin
        codeword_correction_enable[q] = read_correctable[q];
        codeword_solved_count[q] = read_count[q];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_fix[lane] = 8'h00;
      for (int group = 0; group < 4; group++) begin
        if (hit[4 * group + lane] && codeword_correction_enable[4 * group + lane]) begin
          lane_fix[lane] = lane_fix[lane] | queue_entry[4 * group + lane][0][7:0];
        end
      end
    end
    report_active = read_active[visit_col[3:0]];
    report_enable = codeword_correction_enable[visit_col[3:0]];
  end

  // codeword q is reported with the readout word 16 + q of its row
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fix_mask <= '0;
      uncorrectable_pulse <= 1'b0;
      uncorrectable_tag <= 1'b0;
    end else begin
      fix_mask <= {lane_fix[0], lane_fix[1], lane_fix[2], lane_fix[3]};
      uncorrectable_pulse <= visit_valid && (visit_col[9:4] == 6'd1) && report_active && !report_enable;
      uncorrectable_tag <= visit_tag;
    end
  end

endmodule
