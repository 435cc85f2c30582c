// Readout and client stream. Every frame on the frame bus gets a record (mode, tag, ring base
// address). The ring address of a frame word is read back exactly when the read pointer of the
// frame's mode reaches it, since each read pointer trails the write pointer by a fixed distance.
// The readout pipeline carries the record index, so a frame cut after its output started is
// removed from every stage at once. Counts are gathered per record and reported at frame end.
module fecrx_egress
  import fecrx_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        sync_reset_n,

  // Frame bus
  input  logic        fb_valid,
  input  logic        fb_first,
  input  logic        fb_last,
  input  logic        fb_mode,
  input  logic        fb_tag,
  input  logic [12:0] fb_address,
  input  logic        frame_abort,
  input  logic        abort_tag,

  // Buffer read
  output logic        rd_request,
  output logic [12:0] rd_address,
  output logic [3:0]  rd_macro,
  output logic [8:0]  rd_row,
  input  logic [31:0] rd_data,

  // Readout bus, request and data views
  output logic        rq_valid,
  output logic [1:0]  rq_row,
  output logic [9:0]  rq_col,
  output logic [11:0] rq_word,
  output logic        rq_first,
  output logic        rq_last,
  output logic        rq_mode,
  output logic        rq_tag,
  output logic        ro_valid,
  output logic [31:0] ro_data,
  output logic [1:0]  ro_row,
  output logic [9:0]  ro_col,
  output logic [11:0] ro_word,
  output logic        ro_first,
  output logic        ro_last,
  output logic        ro_mode,
  output logic        ro_tag,

  // Corrections
  input  logic [31:0] rs_fix_mask,
  input  logic [31:0] s2_fix_mask,
  input  logic        rs_uncorrectable_pulse,
  input  logic        rs_uncorrectable_tag,
  input  logic        s2_uncorrectable_pulse,
  input  logic        s2_uncorrectable_tag,
  (* keep *)
  input  logic        s2_uncorrectable_event,
  input  logic        s1_count_valid,
  input  logic        s1_count_tag,
  input  logic [9:0]  s1_ones,
  input  logic [9:0]  s1_zeros,
  input  logic [7:0]  s1_uncorrectable,

  // Client
  output logic        client_valid,
  output logic        client_frame_start,
  output logic [31:0] client_data,

  // Frame events and their snapshot, read by the register block
  output logic [1:0]  frame_done_events,
  output logic [15:0] done_ones,
  output logic [15:0] done_zeros,
  output logic [15:0] done_uncorrectable,
  output logic        done_uncorrectable_flag,
  output logic [1:0]  s2_events,
  output logic        events_active
);

  // Pipeline offsets: pins to frame bus 2, then read request to client register
  localparam int FRAME_BUS_DELAY = 2;
  localparam int READ_TO_CLIENT = BUFFER_READ_LATENCY + CORRECTION_LATENCY + 1;
  localparam int GFEC_DISTANCE = LATENCY_GFEC - FRAME_BUS_DELAY - READ_TO_CLIENT;
  localparam int EFEC_DISTANCE = LATENCY_EFEC - FRAME_BUS_DELAY - READ_TO_CLIENT;
  localparam int MACROS = 9;
  localparam int RECORDS = 3;

  // Read pointers run one cycle ahead of the request register
  localparam int GFEC_START = (RING_WORDS + 1 - GFEC_DISTANCE) % RING_WORDS;
  localparam int EFEC_START = (RING_WORDS + 1 - EFEC_DISTANCE) % RING_WORDS;

  typedef struct packed {
    logic        valid;
    logic [1:0]  record;
    logic        first;
    logic        last;
    logic [1:0]  row;
    logic [9:0]  col;
    logic [11:0] word;
    logic        mode;
    logic        tag;
  } request_t;

  function automatic logic [15:0] saturate(input logic [17:0] value);
    return (value[17:16] != 2'b00) ? 16'hFFFF : value[15:0];
  endfunction

  function automatic logic [3:0] popcount8(input logic [7:0] bits);
    logic [3:0] sum;
    sum = '0;
    for (int b = 0; b < 8; b++) begin
      sum = sum + {3'b000, bits[b]};
    end
    return sum;
  endfunction

  // Local copy of the frame bus control
  logic        in_first;
  logic        in_last;
  logic        in_mode;
  logic        in_tag;
  logic [12:0] in_address;
  logic        in_abort;
  logic        in_abort_tag;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_mode <= 1'b0;
      in_tag <= 1'b0;
      in_address <= '0;
      in_abort <= 1'b0;
      in_abort_tag <= 1'b0;
    end else begin
      in_first <= fb_valid && fb_first;
      in_last <= fb_valid && fb_last;
      in_mode <= fb_mode;
      in_tag <= fb_tag;
      in_address <= fb_address;
      in_abort <= frame_abort;
      in_abort_tag <= abort_tag;
    end
  end

  // Read pointers
  logic [12:0] gfec_address;
  logic [3:0]  gfec_macro;
  logic [8:0]  gfec_row;
  logic [12:0] efec_address;
  logic [3:0]  efec_macro;
  logic [8:0]  efec_row;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gfec_address <= 13'(GFEC_START);
      gfec_macro <= 4'(GFEC_START % MACROS);
      gfec_row <= 9'(GFEC_START / MACROS);
      efec_address <= 13'(EFEC_START);
      efec_macro <= 4'(EFEC_START % MACROS);
      efec_row <= 9'(EFEC_START / MACROS);
    end else begin
      if (gfec_address == 13'(RING_WORDS - 1)) begin
        gfec_address <= '0;
      end else begin
        gfec_address <= gfec_address + 13'd1;
      end
      if (gfec_macro == 4'(MACROS - 1)) begin
        gfec_macro <= '0;
        gfec_row <= gfec_row + 9'd1;
      end else begin
        gfec_macro <= gfec_macro + 4'd1;
      end

      if (efec_address == 13'(RING_WORDS - 1)) begin
        efec_address <= '0;
      end else begin
        efec_address <= efec_address + 13'd1;
      end
      if (efec_macro == 4'(MACROS - 1)) begin
        efec_macro <= '0;
        efec_row <= efec_row + 9'd1;
      end else begin
        efec_macro <= efec_macro + 4'd1;
      end
    end
  end

  // Frame records
  logic [RECORDS-1:0] record_valid;
  logic [RECORDS-1:0] record_mode;
  logic [RECORDS-1:0] record_tag;
  logic [12:0]        record_base [RECORDS];
  logic [RECORDS-1:0] record_whole;
  logic [RECORDS-1:0] record_reading;
  logic [RECORDS-1:0] record_stage_one_seen;
  logic [9:0]         record_stage_one_ones [RECORDS];
  logic [9:0]         record_stage_one_zeros [RECORDS];
  logic [8:0]         record_uncorrectable [RECORDS];

  logic       input_active;
  logic [1:0] input_record;

  logic       kill;
  logic [1:0] kill_record;
  logic [1:0] free_record;
  logic       free_found;
  logic [1:0] new_record;

  assign kill = in_abort && input_active;
  assign kill_record = input_record;

  always_comb begin
    free_record = '0;
    free_found = 1'b0;
    for (int k = RECORDS - 1; k >= 0; k--) begin
      if (!record_valid[k]) begin
        free_record = 2'(k);
        free_found = 1'b1;
      end
    end
  end

  // An early start reuses the record of the frame it cuts
  assign new_record = kill ? kill_record : free_record;

  function automatic logic killed(input logic [1:0] record);
    return kill && (record == kill_record);
  endfunction

  // Read start: the read pointer of the frame's mode reaches its base address
  logic [RECORDS-1:0] start_match;
  logic               start;
  logic [1:0]         start_record;

  always_comb begin
    start = 1'b0;
    start_record = '0;
    for (int k = 0; k < RECORDS; k++) begin
      start_match[k] = record_valid[k] && !record_reading[k] && !killed(2'(k))
                     && (record_base[k] == (record_mode[k] ? efec_address : gfec_address));
      if (start_match[k]) begin
        start = 1'b1;
        start_record = 2'(k);
      end
    end
  end

  // Request stage
  request_t request;

  logic read_advance;

  assign read_advance = request.valid && !request.last && !killed(request.record);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request <= '0;
      rd_address <= '0;
      rd_macro <= '0;
      rd_row <= '0;
    end else begin
      if (start) begin
        request.valid <= 1'b1;
        request.record <= start_record;
        request.first <= 1'b1;
        request.last <= 1'b0;
        request.row <= '0;
        request.col <= '0;
        request.word <= '0;
        request.mode <= record_mode[start_record];
        request.tag <= record_tag[start_record];
      end else if (read_advance) begin
        request.first <= 1'b0;
        request.last <= request.word == 12'(FRAME_WORDS - 2);
        request.word <= request.word + 12'd1;
        if (request.col == 10'(ROW_WORDS - 1)) begin
          request.col <= '0;
          request.row <= request.row + 2'd1;
        end else begin
          request.col <= request.col + 10'd1;
        end
      end else begin
        request.valid <= 1'b0;
      end

      if ((start && record_mode[start_record]) || (!start && request.mode)) begin
        rd_address <= efec_address;
        rd_macro <= efec_macro;
        rd_row <= efec_row;
      end else begin
        rd_address <= gfec_address;
        rd_macro <= gfec_macro;
        rd_row <= gfec_row;
      end
    end
  end

  assign rd_request = request.valid;
  assign rq_valid = request.valid;
  assign rq_row = request.row;
  assign rq_col = request.col;
  assign rq_word = request.word;
  assign rq_first = request.first;
  assign rq_last = request.last;
  assign rq_mode = request.mode;
  assign rq_tag = request.tag;

  // Request fields follow the buffer read, BUFFER_READ_LATENCY stages to the data view
  request_t read_pipe [BUFFER_READ_LATENCY];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < BUFFER_READ_LATENCY; s++) begin
        read_pipe[s] <= '0;
      end
    end else begin
      read_pipe[0] <= request;
      read_pipe[0].valid <= request.valid && !killed(request.record);
      for (int s = 1; s < BUFFER_READ_LATENCY; s++) begin
        read_pipe[s] <= read_pipe[s-1];
        read_pipe[s].valid <= read_pipe[s-1].valid && !killed(read_pipe[s-1].record);
      end
    end
  end

  request_t readout;

  assign readout = read_pipe[BUFFER_READ_LATENCY-1];
  assign ro_valid = readout.valid;
  assign ro_data = rd_data;
  assign ro_row = readout.row;
  assign ro_col = readout.col;
  assign ro_word = readout.word;
  assign ro_first = readout.first;
  assign ro_last = readout.last;
  assign ro_mode = readout.mode;
  assign ro_tag = readout.tag;

  // Data waits CORRECTION_LATENCY cycles for its mask
  logic        fix_valid [CORRECTION_LATENCY];
  logic [1:0]  fix_record [CORRECTION_LATENCY];
  logic        fix_first [CORRECTION_LATENCY];
  logic        fix_last [CORRECTION_LATENCY];
  logic [31:0] fix_data [CORRECTION_LATENCY];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < CORRECTION_LATENCY; s++) begin
        fix_valid[s] <= 1'b0;
        fix_record[s] <= '0;
        fix_first[s] <= 1'b0;
        fix_last[s] <= 1'b0;
      end
    end else begin
      fix_valid[0] <= readout.valid && !killed(readout.record);
      fix_record[0] <= readout.record;
      fix_first[0] <= readout.first;
      fix_last[0] <= readout.last;
      for (int s = 1; s < CORRECTION_LATENCY; s++) begin
        fix_valid[s] <= fix_valid[s-1] && !killed(fix_record[s-1]);
        fix_record[s] <= fix_record[s-1];
        fix_first[s] <= fix_first[s-1];
        fix_last[s] <= fix_last[s-1];
      end
    end
  end

  always_ff @(posedge clock) begin
    fix_data[0] <= rd_data;
    for (int s = 1; s < CORRECTION_LATENCY; s++) begin
      fix_data[s] <= fix_data[s-1];
    end
  end

  // Correction and client register
  logic        corrected_valid;
  logic [1:0]  corrected_record;
  logic        corrected_first;
  logic        corrected_last;
  logic [31:0] corrected_data;
  logic [31:0] fix_mask;

  assign corrected_valid = fix_valid[CORRECTION_LATENCY-1] && !killed(fix_record[CORRECTION_LATENCY-1]);
  assign corrected_record = fix_record[CORRECTION_LATENCY-1];
  assign corrected_first = fix_first[CORRECTION_LATENCY-1];
  assign corrected_last = fix_last[CORRECTION_LATENCY-1];
  assign corrected_data = fix_data[CORRECTION_LATENCY-1];
  assign fix_mask = rs_fix_mask | s2_fix_mask;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      client_valid <= 1'b0;
      client_frame_start <= 1'b0;
      client_data <= '0;
    end else begin
      client_valid <= corrected_valid;
      client_frame_start <= corrected_valid && corrected_first;
      client_data <= corrected_data ^ fix_mask;
    end
  end

  // Count pipeline: masks, byte counts, word counts, frame sums
  logic        count1_valid;
  logic [1:0]  count1_record;
  logic        count1_first;
  logic        count1_last;
  logic [31:0] count1_ones;
  logic [31:0] count1_zeros;
  logic        count2_valid;
  logic [1:0]  count2_record;
  logic        count2_first;
  logic        count2_last;
  logic [3:0]  count2_ones [4];
  logic [3:0]  count2_zeros [4];
  logic        count3_valid;
  logic [1:0]  count3_record;
  logic        count3_first;
  logic        count3_last;
  logic [5:0]  count3_ones;
  logic [5:0]  count3_zeros;
  logic [17:0] frame_ones;
  logic [17:0] frame_zeros;
  logic        done_pending;
  logic [1:0]  done_record;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count1_valid <= 1'b0;
      count1_record <= '0;
      count1_first <= 1'b0;
      count1_last <= 1'b0;
      count2_valid <= 1'b0;
      count2_record <= '0;
      count2_first <= 1'b0;
      count2_last <= 1'b0;
      count3_valid <= 1'b0;
      count3_record <= '0;
      count3_first <= 1'b0;
      count3_last <= 1'b0;
      frame_ones <= '0;
      frame_zeros <= '0;
      done_pending <= 1'b0;
      done_record <= '0;
    end else begin
      count1_valid <= corrected_valid;
      count1_record <= corrected_record;
      count1_first <= corrected_first;
      count1_last <= corrected_last;

      count2_valid <= count1_valid && !killed(count1_record);
      count2_record <= count1_record;
      count2_first <= count1_first;
      count2_last <= count1_last;

      count3_valid <= count2_valid && !killed(count2_record);
      count3_record <= count2_record;
      count3_first <= count2_first;
      count3_last <= count2_last;

      if (count3_valid) begin
        if (count3_first) begin
          frame_ones <= 18'(count3_ones);
          frame_zeros <= 18'(count3_zeros);
        end else begin
          frame_ones <= frame_ones + 18'(count3_ones);
          frame_zeros <= frame_zeros + 18'(count3_zeros);
        end
      end

      done_pending <= count3_valid && count3_last && !killed(count3_record);
      done_record <= count3_record;
    end
  end

  always_ff @(posedge clock) begin
    count1_ones <= corrected_data & fix_mask;
    count1_zeros <= ~corrected_data & fix_mask;
    for (int b = 0; b < 4; b++) begin
      count2_ones[b] <= popcount8(count1_ones[8*b +: 8]);
      count2_zeros[b] <= popcount8(count1_zeros[8*b +: 8]);
    end
    count3_ones <= 6'(count2_ones[0]) + 6'(count2_ones[1]) + 6'(count2_ones[2]) + 6'(count2_ones[3]);
    count3_zeros <= 6'(count2_zeros[0]) + 6'(count2_zeros[1]) + 6'(count2_zeros[2]) + 6'(count2_zeros[3]);
  end

  // Frame sums with the stage-one counts, one cycle before the snapshot
  logic        frame_done;
  logic [1:0]  finished_record;
  logic [17:0] total_ones;
  logic [17:0] total_zeros;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_done <= 1'b0;
      finished_record <= '0;
      total_ones <= '0;
      total_zeros <= '0;
    end else begin
      frame_done <= done_pending && !killed(done_record);
      finished_record <= done_record;
      total_ones <= frame_ones + 18'(record_stage_one_ones[done_record]);
      total_zeros <= frame_zeros + 18'(record_stage_one_zeros[done_record]);
    end
  end

  // Uncorrectable pulses and stage-one counts are matched to a record on arrival
  logic       current_valid;
  logic [1:0] current_record;
  logic       previous_valid;
  logic [1:0] previous_record;
  logic       current_live;
  logic       previous_live;

  // An early start hands a killed record to the new frame in the same cycle, so it takes no pulse
  assign current_live = current_valid && !killed(current_record);
  assign previous_live = previous_valid && !killed(previous_record);

  // A pulse belongs to the older of the two records whose read requests have begun
  function automatic logic [RECORDS-1:0] pulse_target(input logic pulse, input logic tag,
                                                     input logic old_valid, input logic [1:0] old_record,
                                                     input logic new_valid, input logic [1:0] new_record_index,
                                                     input logic [RECORDS-1:0] tags);
    logic [RECORDS-1:0] target;
    target = '0;
    if (pulse) begin
      if (old_valid && (tags[old_record] == tag)) begin
        target[old_record] = 1'b1;
      end else if (new_valid && (tags[new_record_index] == tag)) begin
        target[new_record_index] = 1'b1;
      end
    end
    return target;
  endfunction

  logic [RECORDS-1:0] rs_target;
  logic [RECORDS-1:0] s2_target;
  logic [RECORDS-1:0] stage_one_match;
  logic [RECORDS-1:0] stage_one_target;
  logic [9:0]         stage_one_ones;
  logic [9:0]         stage_one_zeros;
  logic [7:0]         stage_one_uncorrectable;

  // Stage-one counts go to the whole EFEC frame of that tag still waiting for them
  always_comb begin
    for (int k = 0; k < RECORDS; k++) begin
      stage_one_match[k] = s1_count_valid && record_valid[k] && record_mode[k] && record_whole[k]
                         && !record_stage_one_seen[k] && (record_tag[k] == s1_count_tag);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rs_target <= '0;
      s2_target <= '0;
      stage_one_target <= '0;
      stage_one_ones <= '0;
      stage_one_zeros <= '0;
      stage_one_uncorrectable <= '0;
    end else begin
      rs_target <= pulse_target(rs_uncorrectable_pulse, rs_uncorrectable_tag, previous_live, previous_record,
                                current_live, current_record, record_tag);
      s2_target <= pulse_target(s2_uncorrectable_pulse, s2_uncorrectable_tag, previous_live, previous_record,
                                current_live, current_record, record_tag);
      stage_one_target <= stage_one_match;
      stage_one_ones <= s1_ones;
      stage_one_zeros <= s1_zeros;
      stage_one_uncorrectable <= s1_uncorrectable;
    end
  end


  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
      current_record <= '0;
      previous_valid <= 1'b0;
      previous_record <= '0;
    end else begin
      if (start) begin
        current_valid <= 1'b1;
        current_record <= start_record;
        previous_valid <= current_valid && !(frame_done && (finished_record == current_record))
                        && !killed(current_record);
        previous_record <= current_record;
      end else begin
        if ((frame_done && (finished_record == current_record)) || killed(current_record)) begin
          current_valid <= 1'b0;
        end
        if ((frame_done && (finished_record == previous_record)) || killed(previous_record)) begin
          previous_valid <= 1'b0;
        end
      end
    end
  end

  // Record updates
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_valid <= '0;
      record_mode <= '0;
      record_tag <= '0;
      record_whole <= '0;
      record_reading <= '0;
      record_stage_one_seen <= '0;
      input_active <= 1'b0;
      input_record <= '0;
      for (int k = 0; k < RECORDS; k++) begin
        record_base[k] <= '0;
        record_stage_one_ones[k] <= '0;
        record_stage_one_zeros[k] <= '0;
        record_uncorrectable[k] <= '0;
      end
    end else begin
      for (int k = 0; k < RECORDS; k++) begin
        if (stage_one_target[k]) begin
          record_stage_one_seen[k] <= 1'b1;
          record_stage_one_ones[k] <= stage_one_ones;
          record_stage_one_zeros[k] <= stage_one_zeros;
        end
        record_uncorrectable[k] <= record_uncorrectable[k]
                                 + 9'(rs_target[k]) + 9'(s2_target[k])
                                 + (stage_one_target[k] ? 9'(stage_one_uncorrectable) : 9'd0);
        if (start && (start_record == 2'(k))) begin
          record_reading[k] <= 1'b1;
        end
        if ((frame_done && (finished_record == 2'(k))) || killed(2'(k))) begin
          record_valid[k] <= 1'b0;
        end
      end

      if (in_last && input_active) begin
        record_whole[input_record] <= 1'b1;
        input_active <= 1'b0;
      end
      if (kill) begin
        input_active <= 1'b0;
      end

      if (in_first) begin
        record_valid[new_record] <= 1'b1;
        record_mode[new_record] <= in_mode;
        record_tag[new_record] <= in_tag;
        record_base[new_record] <= in_address;
        record_whole[new_record] <= 1'b0;
        record_reading[new_record] <= 1'b0;
        record_stage_one_seen[new_record] <= 1'b0;
        record_stage_one_ones[new_record] <= '0;
        record_stage_one_zeros[new_record] <= '0;
        record_uncorrectable[new_record] <= '0;
        input_active <= 1'b1;
        input_record <= new_record;
      end
    end
  end

  // Frame-done snapshot and event counters, read by the register block; reset on a clock edge only
  always_ff @(posedge clock) begin
    if (!sync_reset_n) begin
      frame_done_events <= '0;
      done_ones <= '0;
      done_zeros <= '0;
      done_uncorrectable <= '0;
      done_uncorrectable_flag <= 1'b0;
      s2_events <= '0;
    end else begin
      if (frame_done) begin
        frame_done_events <= frame_done_events + 2'd1;
        done_ones <= saturate(total_ones);
        done_zeros <= saturate(total_zeros);
        done_uncorrectable <= 16'(record_uncorrectable[finished_record]);
        done_uncorrectable_flag <= record_uncorrectable[finished_record] != 9'd0;
      end
      s2_events <= s2_events + {1'b0, s2_uncorrectable_event};
    end
  end

  // The register block takes events while events_active is high. The counters here and in the
  // ingress clear a cycle after it falls, so it rises two cycles after sync_reset_n. By then the
  // register block has copied the cleared counters at an axi_clk edge of either phase, and a short
  // reset gives no false events.
  logic [1:0] release_delay;

  always_ff @(posedge clock) begin
    release_delay <= {release_delay[0], sync_reset_n};
  end

  assign events_active = sync_reset_n && (release_delay == 2'b11);

  // Assertions start one cycle after reset
  logic checking;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  record_available : assert property (@(posedge clock) disable iff (!checking)
    !in_first || kill || free_found);
  start_while_idle : assert property (@(posedge clock) disable iff (!checking)
    !start || !read_advance);
  abort_of_input_frame : assert property (@(posedge clock) disable iff (!checking)
    !in_abort || (input_active && (record_tag[input_record] == in_abort_tag)));
  start_only_after_end : assert property (@(posedge clock) disable iff (!checking)
    !in_first || kill || !input_active);
  read_at_record_address : assert property (@(posedge clock) disable iff (!checking)
    !request.valid || (32'(rd_address) == (32'(record_base[request.record]) + 32'(request.word)) % RING_WORDS));

endmodule
