// GFEC readout correction from the list RAM, and the GFEC client port of the list RAM.
// Every codeword keeps a queue of up to six (position, value) entries: the rest of the row in
// readout followed by the first entries of the next row, so a row change looks like any other
// word boundary. A codeword asks for a list word while at most four entries are queued, or five
// when the word holds a single entry, so a queue keeps room for the next row's first word ahead of
// the row's last visits whatever its count and slot phase. List words are fetched in a fixed slot every 8 cycles per codeword (two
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
  logic [7:0] pipe_degree [VISIT_STAGES - 1];
  logic [1:0] pipe_row [VISIT_STAGES - 1];
  logic       pipe_tag [VISIT_STAGES];

  logic       visit_valid;
  logic [9:0] visit_col;
  logic [7:0] next_degree;
  logic       next_first;
  logic       next_in_group [4];
  logic       next_matches_target;
  logic       visit_tag;
  logic       visit_matches_target;
  logic       visit_in_group [4];
  logic       first_in_group [4];
  logic       takeover_in_group [4];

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
  logic       target_valid_d;
  logic       target_tag_d;
  logic [1:0] target_row_d;
  logic [1:0] target_pointer;
  logic       target_generation;
  logic       target_abort;
  logic       reading_abort;
  logic       target_select;
  logic       next_epoch;
  logic       reading_valid;
  logic [1:0] reading_bank;

  // per codeword state
  logic [15:0] queue_entry [16][6];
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
  logic        head_matches [16];

  logic [15:0] queue_entry_d [16][6];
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
  logic        head_matches_d [16];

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
  logic        even_wants;
  logic        odd_wants;
  logic [7:0]  fetch_address [16];
  fetch_tag_t  even_tag;
  fetch_tag_t  odd_tag;
  logic        issue_b_valid;
  logic        issue_a_valid;
  logic        issue [16];
  fetch_tag_t  issue_b_tag;
  fetch_tag_t  issue_a_tag;
  logic [7:0]  issue_b_address;
  logic [7:0]  issue_a_address;
  fetch_tag_t  fetch_a_tag [FETCH_STAGES];
  fetch_tag_t  fetch_b_tag [FETCH_STAGES];
  fetch_tag_t  landing_a;
  fetch_tag_t  landing_b;
  logic        landing_a_matches;
  logic        landing_b_matches;
  logic        landing_a_hit [16];
  logic        landing_b_hit [16];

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
        pipe_tag[s] <= 1'b0;
      end
    end else begin
      pipe_valid[0] <= rq_valid && !rq_mode;
      pipe_col[0] <= rq_col;
      pipe_tag[0] <= rq_tag;
      for (int s = 1; s < VISIT_STAGES; s++) begin
        pipe_valid[s] <= pipe_valid[s - 1];
        pipe_col[s] <= pipe_col[s - 1];
        pipe_tag[s] <= pipe_tag[s - 1];
      end
    end
  end

  // row and degree, needed up to the stage before the visit
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < VISIT_STAGES - 1; s++) begin
        pipe_degree[s] <= '0;
        pipe_row[s] <= '0;
      end
    end else begin
      pipe_degree[0] <= 8'd254 - rq_col[9:2];
      pipe_row[0] <= rq_row;
      for (int s = 1; s < VISIT_STAGES - 1; s++) begin
        pipe_degree[s] <= pipe_degree[s - 1];
        pipe_row[s] <= pipe_row[s - 1];
      end
    end
  end

  assign visit_valid = pipe_valid[VISIT_STAGES - 1];
  assign visit_col = pipe_col[VISIT_STAGES - 1];
  assign visit_tag = pipe_tag[VISIT_STAGES - 1];
  assign next_degree = pipe_degree[VISIT_STAGES - 2];

  // The visit's compares are made a cycle early from the stage before it, because they steer
  // the queue update of every codeword. Each group of four codewords gets its own copy, which
  // keeps the fanout of these flops low.
  always_comb begin
    next_matches_target = target_valid_d && (target_tag_d == pipe_tag[VISIT_STAGES - 2])
                          && (target_row_d == pipe_row[VISIT_STAGES - 2]);
    next_first = pipe_col[VISIT_STAGES - 2][9:2] == 8'd0;
    for (int g = 0; g < 4; g++) begin
      next_in_group[g] = pipe_valid[VISIT_STAGES - 2] && (pipe_col[VISIT_STAGES - 2][1:0] == 2'(g));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      visit_matches_target <= 1'b0;
      for (int g = 0; g < 4; g++) begin
        visit_in_group[g] <= 1'b0;
        first_in_group[g] <= 1'b0;
        takeover_in_group[g] <= 1'b0;
      end
    end else begin
      visit_matches_target <= next_matches_target;
      for (int g = 0; g < 4; g++) begin
        visit_in_group[g] <= next_in_group[g];
        first_in_group[g] <= next_in_group[g] && next_first;
        takeover_in_group[g] <= next_in_group[g] && next_first && next_matches_target;
      end
    end
  end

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
      want_entry[q] = (fetch_left[q] != 3'd0)
                      && ((queue_count[q] <= 3'd4)
                          || (queue_count[q] == 3'd5 && fetch_odd[q] && fetch_left[q] == 3'd1));
      want_status[q] = !want_entry[q] && target_valid && (next_state[q] == NEXT_EMPTY);
    end
    codeword_even = {slot, 1'b0};
    codeword_odd = {slot, 1'b1};
    even_wants = want_entry[codeword_even] || want_status[codeword_even];
    odd_wants = want_entry[codeword_odd] || want_status[codeword_odd];
    issue_b_valid = even_wants || odd_wants;
    issue_a_valid = even_wants && odd_wants;
    // a codeword that wants a word gets a port in its own slot, whichever port that is
    for (int q = 0; q < 16; q++) begin
      issue[q] = (slot == 3'(q / 2)) && (want_entry[q] || want_status[q]);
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

  // Addresses and tags are formed for both codewords of the slot and chosen last, so that the
  // want decision does not wait for the address adder.
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      if (want_entry[q]) begin
        fetch_address[q] = list_codeword_base(fetch_bank[q], 4'(q)) + 8'(fetch_index[q]);
      end else begin
        fetch_address[q] = list_codeword_base(target_bank, 4'(q));
      end
    end
    even_tag = make_fetch_tag(codeword_even, want_entry[codeword_even], fetch_left[codeword_even],
                              fetch_odd[codeword_even], epoch[codeword_even], fetch_next[codeword_even],
                              next_epoch, target_generation);
    odd_tag = make_fetch_tag(codeword_odd, want_entry[codeword_odd], fetch_left[codeword_odd],
                             fetch_odd[codeword_odd], epoch[codeword_odd], fetch_next[codeword_odd],
                             next_epoch, target_generation);
    issue_b_tag = even_wants ? even_tag : odd_tag;
    issue_b_tag.valid = issue_b_valid;
    issue_a_tag = odd_tag;
    issue_a_tag.valid = issue_a_valid;
    issue_b_address = even_wants ? fetch_address[codeword_even] : fetch_address[codeword_odd];
    issue_a_address = fetch_address[codeword_odd];
  end

  assign landing_a = fetch_a_tag[FETCH_STAGES - 1];
  assign landing_b = fetch_b_tag[FETCH_STAGES - 1];
  assign landing_a_matches = rda_data[31:24] == next_degree;
  assign landing_b_matches = rdb_data[31:24] == next_degree;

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
      for (int q = 0; q < 16; q++) begin
        landing_a_hit[q] <= 1'b0;
        landing_b_hit[q] <= 1'b0;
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
      // landing codeword decoded a stage early
      for (int q = 0; q < 16; q++) begin
        landing_b_hit[q] <= fetch_b_tag[FETCH_STAGES - 2].valid && fetch_b_tag[FETCH_STAGES - 2].codeword == 4'(q);
        landing_a_hit[q] <= fetch_a_tag[FETCH_STAGES - 2].valid && fetch_a_tag[FETCH_STAGES - 2].codeword == 4'(q);
      end
    end
  end

  // per codeword queue, fetch and row change
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      logic        group_visit;
      logic        group_first;
      logic        group_takeover;
      logic        landed_b;
      logic        landed_a;
      // verilator lint_off UNUSEDSIGNAL
      fetch_tag_t  landed_tag;
      // verilator lint_on UNUSEDSIGNAL
      logic [31:0] landed_data;
      logic        landed_matches;
      logic        entry_accept;
      logic        status_accept;
      logic        pop;
      logic        read_pop_ready;
      logic        switch_pop_ready;
      logic        head_matches_held;
      logic        head_matches_popped;
      logic [2:0]  grown_count;
      logic [3:0]  taken_left;
      logic [3:0]  left_before_pop;
      logic        trim_queue;
      logic        leftover;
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

      group_visit = visit_in_group[q / 4];
      group_first = first_in_group[q / 4];
      group_takeover = takeover_in_group[q / 4];
      leftover = (read_left[q] != 4'd0) || (!fetch_next[q] && fetch_left[q] != 3'd0);
      next_words = next_correctable[q] ? 3'((next_count[q] + 4'd1) >> 1) : 3'd0;

      // read data for this codeword
      landed_b = landing_b_hit[q];
      landed_a = landing_a_hit[q];
      landed_tag = landed_b ? landing_b : landing_a;
      landed_data = landed_b ? rdb_data : rda_data;
      landed_matches = landed_b ? landing_b_matches : landing_a_matches;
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

      // Pop when the head entry is at the visited degree. A row's first visit pops against the
      // row it takes over. Everything but the visit itself is settled before the visit arrives.
      taken_left = next_correctable[q] ? next_count[q] : 4'd0;
      read_pop_ready = (read_left[q] != 4'd0) && (queue_count[q] != 3'd0) && head_matches[q];
      switch_pop_ready = (next_state[q] == NEXT_LOADED) && !leftover && (taken_left != 4'd0)
                         && (queue_count[q] != 3'd0) && head_matches[q];
      pop = group_first ? (group_takeover && switch_pop_ready) : (group_visit && read_pop_ready);
      hit[q] = pop;

      if (!group_first) begin
        read_left_d[q] = pop ? read_left[q] - 4'd1 : read_left[q];
      end

      // Landed entries go behind the kept ones. The slot compares are made for both outcomes of
      // the pop, which then only selects between them.
      if (pop) begin
        for (int i = 0; i < 5; i++) begin
          queue_entry_d[q][i] = queue_entry[q][i + 1];
        end
      end
      for (int i = 0; i < 6; i++) begin
        logic first_here;
        logic second_here;
        first_here = entry_accept && (pop ? 3'(i + 1) == queue_count[q] : 3'(i) == queue_count[q]);
        second_here = entry_accept && !landed_tag.single && (pop ? 3'(i) == queue_count[q] : 3'(i) == queue_count[q] + 3'd1);
        if (first_here) begin
          queue_entry_d[q][i] = landed_data[31:16];
        end
        if (second_here) begin
          queue_entry_d[q][i] = landed_data[15:0];
        end
      end
      grown_count = queue_count[q] + (entry_accept ? (landed_tag.single ? 3'd1 : 3'd2) : 3'd0);
      queue_count_d[q] = pop ? grown_count - 3'd1 : grown_count;

      // the head after this cycle against the next visit
      head_matches_held = (entry_accept && queue_count[q] == 3'd0) ? landed_matches : queue_entry[q][0][15:8] == next_degree;
      head_matches_popped = (entry_accept && queue_count[q] == 3'd1) ? landed_matches : queue_entry[q][1][15:8] == next_degree;
      head_matches_d[q] = pop ? head_matches_popped : head_matches_held;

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
      if (group_first) begin
        if (leftover) begin
          // only after a cut readout: drop everything queued and fetch again
          queue_count_d[q] = 3'd0;
          epoch_d[q] = !epoch[q];
          fetch_next_d[q] = 1'b0;
          fetch_left_d[q] = 3'd0;
        end
        if (group_takeover && next_state[q] == NEXT_LOADED) begin
          read_active_d[q] = 1'b1;
          read_correctable_d[q] = next_correctable[q];
          read_count_d[q] = next_count[q];
          read_left_d[q] = pop ? taken_left - 4'd1 : taken_left;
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

      // The prefetched row was cut: keep only the row in readout. A pop takes one entry and one
      // word of that row alike, so the trim is decided on the counts before the pop.
      if (group_first && !(group_takeover && next_state[q] == NEXT_LOADED)) begin
        left_before_pop = 4'd0;
      end else if (group_first) begin
        left_before_pop = taken_left;
      end else begin
        left_before_pop = read_left[q];
      end
      trim_queue = target_abort && fetch_next[q] && !reading_abort && !(group_first && leftover)
                   && (4'(grown_count) > left_before_pop);
      if (target_abort) begin
        next_state_d[q] = NEXT_EMPTY;
        if (fetch_next[q]) begin
          fetch_next_d[q] = 1'b0;
          fetch_left_d[q] = 3'd0;
        end
      end
      if (trim_queue) begin
        queue_count_d[q] = 3'(read_left_d[q]);
      end

      // A codeword that took over the cut row drops it, as for a cut row in readout. Leftovers
      // would make the next row's first visit fetch again too late for its first degrees.
      if (target_abort && (next_state[q] == NEXT_USED || (group_takeover && next_state[q] == NEXT_LOADED))) begin
        read_active_d[q] = 1'b0;
        read_correctable_d[q] = 1'b0;
        read_count_d[q] = 4'd0;
        read_left_d[q] = 4'd0;
        queue_count_d[q] = 3'd0;
        epoch_d[q] = !epoch[q];
        fetch_next_d[q] = 1'b0;
        fetch_left_d[q] = 3'd0;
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
        head_matches[q] <= 1'b0;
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
      head_matches <= head_matches_d;
    end
  end

  // Queue entries need no reset: queue_count says which are valid.
  always_ff @(posedge clock) begin
    queue_entry <= queue_entry_d;
  end

  // prefetch target
  always_comb begin
    target_valid_d = target_valid;
    target_tag_d = target_tag;
    target_row_d = target_row;
    if (visit_valid && visit_col == 10'd3 && visit_matches_target) begin
      target_valid_d = 1'b0;
    end
    if (target_abort) begin
      target_valid_d = 1'b0;
    end
    if (target_select) begin
      target_valid_d = 1'b1;
      target_tag_d = record_tag[target_pointer];
      target_row_d = record_row[target_pointer];
    end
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
      for (int r = 0; r < 3; r++) begin
        if (write_select_valid && write_select_status && list_bank_of(write_select_address) == 2'(r)) begin
          record_status_count[r] <= record_status_count[r] + 5'd1;
        end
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

      // A row is retired after its last visit rather than at the next row change. A frame cut
      // after its first row but before its output starts holds list banks without a readout, and
      // the next frame's row 1 would otherwise be handed the bank of the row still waiting here.
      if (visit_valid && visit_col == 10'(ROW_WORDS - 1) && reading_valid) begin
        record_used[reading_bank] <= 1'b0;
        reading_valid <= 1'b0;
      end

      // a row change takes the prefetched row into readout, unless it is cut in that cycle
      if (visit_valid && visit_col == 10'd3) begin
        reading_valid <= visit_matches_target && !target_abort;
        if (visit_matches_target) begin
          reading_bank <= target_bank;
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
        next_epoch <= !next_epoch;
      end

      target_valid <= target_valid_d;
      target_tag <= target_tag_d;
      target_row <= target_row_d;

      // skip holes left by cut rows; wait at the bank of the next hand-off
      if (target_select) begin
        target_bank <= target_pointer;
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
      if (first_in_group[q / 4]) begin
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
