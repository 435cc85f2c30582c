// Testbench schedule: line stimulus, expected client stream, register events and AXI operations
package fecrx_tb_schedule;

  import fecrx_tb_codes::*;

  localparam int MAX_CYCLES   = 131072;
  localparam int MAX_FRAMES   = 32;
  localparam int MAX_OPS      = 320;
  localparam int MAX_EVENTS   = 40;
  localparam int LATENCY_GFEC = 2048;
  localparam int LATENCY_EFEC = 4544;
  localparam int DONE_WINDOW  = 18;
  // a frame that starts this few cycles after a core reset release is ignored
  localparam int CORE_RELEASE_CYCLES = 2;
  localparam int MODE_MARGIN  = 16;
  // frames this many cycles after axi_rst_n falls, and not before its release, take GFEC
  localparam int AXI_MODE_CYCLES = 4;
  localparam int CHECK_FROM   = 12;

  // register offsets
  localparam int REG_VERSION          = 'h00;
  localparam int REG_CONTROL          = 'h04;
  localparam int REG_STATUS           = 'h08;
  localparam int REG_IRQ_ENABLE       = 'h0C;
  localparam int REG_CORRECTED_ONES   = 'h10;
  localparam int REG_CORRECTED_ZEROS  = 'h14;
  localparam int REG_UNCORRECTABLE    = 'h18;
  localparam int REG_FRAMES_DELIVERED = 'h1C;
  localparam int REG_FRAMES_LOST      = 'h20;
  localparam int REG_FRAMES_DROPPED   = 'h24;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  localparam int GFEC = 0;
  localparam int EFEC = 1;

  // frame breaks and outcomes
  localparam int BREAK_NONE  = 0;
  localparam int BREAK_EARLY = 1;
  localparam int BREAK_DROP  = 2;
  localparam int BREAK_LATE  = 3;
  localparam int OUT_DELIVERED = 0;
  localparam int OUT_DROPPED   = 1;
  localparam int OUT_LOST      = 2;
  localparam int OUT_CUT       = 3;

  // register events
  localparam int EV_DONE    = 0;
  localparam int EV_LOST    = 1;
  localparam int EV_DROPPED = 2;

  // AXI operations
  localparam int OP_WRITE         = 1;
  localparam int OP_READ          = 2;
  localparam int OP_CLEAR_STATUS  = 3;
  localparam int OP_AXI_RESET     = 4;
  localparam int OP_LEARN_EVENT   = 5;
  localparam int OP_SAME_CYCLE    = 6;
  localparam int OP_PENDING_WRITE = 7;
  localparam int OP_PENDING_READ  = 8;
  localparam int OP_SPLIT_WRITE   = 9;
  localparam int OP_IRQ_LEVEL     = 10;

  // operation flags
  localparam int F_EXPECT   = 1;
  localparam int F_FIRST    = 2;
  localparam int F_PENDING  = 4;
  localparam int F_WRITE    = 8;
  localparam int F_READ     = 16;
  localparam int F_REVERSED = 32;
  localparam int F_WRITE_NEXT = 64;
  localparam int F_SHORT    = 128;

  class schedule;

    static string test_name;
    static int end_cycle;
    static int cursor;

    // per core cycle
    static bit stim_valid[MAX_CYCLES];
    static bit stim_start[MAX_CYCLES];
    static logic [31:0] stim_data[MAX_CYCLES];
    static bit core_reset[MAX_CYCLES];
    static bit stim_scan_mode[MAX_CYCLES];
    static bit exp_valid[MAX_CYCLES];
    static bit exp_start[MAX_CYCLES];
    static logic [31:0] exp_data[MAX_CYCLES];

    // frames
    static int frame_count;
    static int f_start[MAX_FRAMES];
    static int f_mode[MAX_FRAMES];
    static int f_break[MAX_FRAMES];
    static int f_break_word[MAX_FRAMES];
    static int f_late_words[MAX_FRAMES];
    static int f_outcome[MAX_FRAMES];
    static int f_ones[MAX_FRAMES];
    static int f_zeros[MAX_FRAMES];
    static int f_unc[MAX_FRAMES];
    static int f_lanes[MAX_FRAMES];
    static int f_stage_two[MAX_FRAMES];
    static int f_partial[MAX_FRAMES];
    static logic [31:0] f_words[MAX_FRAMES][FRAME_WORDS];

    // core resets: first cycle low, first cycle high again
    static int reset_count;
    static int reset_assert[8];
    static int reset_release[8];

    // register events
    static int event_count;
    static int ev_kind[MAX_EVENTS];
    static int ev_first[MAX_EVENTS];
    static int ev_last[MAX_EVENTS];
    static int ev_frame[MAX_EVENTS];

    // AXI operations
    static int op_count;
    static int op_kind[MAX_OPS];
    static int op_at[MAX_OPS];
    static int op_addr[MAX_OPS];
    static logic [31:0] op_data[MAX_OPS];
    static logic [3:0] op_strb[MAX_OPS];
    static logic [31:0] op_expect[MAX_OPS];
    static logic [31:0] op_mask[MAX_OPS];
    static int op_flags[MAX_OPS];
    static int op_frame[MAX_OPS];
    static int op_offset[MAX_OPS];
    static int op_raddr[MAX_OPS];

    // register state as the AXI driver has made it (updated at run time)
    static logic [31:0] control_model;
    static logic [31:0] irq_enable_model;
    static int status_clear[4];
    static int axi_assert_cycle;
    static int axi_release_cycle;
    static int event_offset;
    static bit event_offset_known;

    // lanes and stage-two codewords already given a directed pattern, per frame
    static bit lane_used[4][32];
    static bit codeword_used[128];

    static string build_error;

    static function void note_error(input string message);
      if (build_error == "")
        build_error = message;
    endfunction

    static function void clear();
      for (int n = 0; n < MAX_CYCLES; n++) begin
        stim_valid[n] = 0;
        stim_start[n] = 0;
        stim_data[n] = codec::random_word();
        core_reset[n] = n < 8;
        stim_scan_mode[n] = 0;
        exp_valid[n] = 0;
        exp_start[n] = 0;
        exp_data[n] = '0;
      end
      frame_count = 0;
      reset_count = 0;
      event_count = 0;
      op_count = 0;
      cursor = 64;
      end_cycle = 0;
      control_model = '0;
      irq_enable_model = '0;
      for (int b = 0; b < 4; b++)
        status_clear[b] = -1000;
      axi_assert_cycle = -1000;
      axi_release_cycle = -1000;
      event_offset = 0;
      event_offset_known = 0;
      build_error = "";
    endfunction

    static function int latency(input int mode);
      return mode == EFEC ? LATENCY_EFEC : LATENCY_GFEC;
    endfunction

    static function int out_first(input int f);
      return f_start[f] + latency(f_mode[f]);
    endfunction

    static function int out_last(input int f);
      return f_start[f] + latency(f_mode[f]) + FRAME_WORDS - 1;
    endfunction

    static function int break_cycle(input int f);
      if (f_break[f] == BREAK_EARLY || f_break[f] == BREAK_DROP)
        return f_start[f] + f_break_word[f];
      if (f_break[f] == BREAK_LATE)
        return f_start[f] + FRAME_WORDS;
      return -1;
    endfunction

    // frame contents

    static function void new_frame(input int mode);
      for (int w = 0; w < FRAME_WORDS; w++)
        codec::frame_words[w] = codec::random_word();
      if (mode == EFEC)
        codec::bch_encode_frame();
      else
        codec::rs_encode_frame();
      for (int r = 0; r < 4; r++)
        for (int b = 0; b < 32; b++)
          lane_used[r][b] = 0;
      for (int j = 0; j < 128; j++)
        codeword_used[j] = 0;
    endfunction

    static function void flip(input int word, input int bit_index);
      codec::frame_words[word][bit_index] ^= 1'b1;
    endfunction

    static function void rs_errors(input int row, input int codeword, input int count);
      bit taken[255];
      int degree;
      for (int d = 0; d < 255; d++)
        taken[d] = 0;
      for (int k = 0; k < count; k++) begin
        do
          degree = codec::random_below(255);
        while (taken[degree]);
        taken[degree] = 1;
        codec::rs_xor(row, codeword, degree, 1 + codec::random_below(255));
      end
    endfunction

    static function void rs_parity_errors(input int row, input int codeword, input int count);
      bit taken[16];
      int degree;
      for (int d = 0; d < 16; d++)
        taken[d] = 0;
      for (int k = 0; k < count; k++) begin
        do
          degree = codec::random_below(16);
        while (taken[degree]);
        taken[degree] = 1;
        codec::rs_xor(row, codeword, degree, 1 + codec::random_below(255));
      end
    endfunction

    // every byte of words first..first+count-1 of a row wrong
    static function void rs_burst(input int row, input int first, input int count);
      int value;
      for (int c = first; c < first + count; c++) begin
        for (int k = 0; k < 4; k++) begin
          value = 1 + codec::random_below(255);
          codec::frame_words[ROW_WORDS * row + c] ^= 32'(value) << (24 - 8 * k);
        end
      end
    endfunction

    // count errors in distinct words of lane b of a row, words first..last
    static function void lane_errors(input int row, input int lane, input int count, input int first, input int last);
      bit taken[ROW_WORDS];
      int c;
      for (int i = 0; i < ROW_WORDS; i++)
        taken[i] = 0;
      for (int k = 0; k < count; k++) begin
        do
          c = first + codec::random_below(last - first + 1);
        while (taken[c]);
        taken[c] = 1;
        flip(ROW_WORDS * row + c, lane);
      end
      lane_used[row][lane] = 1;
    endfunction

    // random stage-one-correctable errors on free lanes, anywhere in the row
    static function void light_lane_errors(input int lanes_per_row, input int most);
      int lane;
      for (int row = 0; row < 4; row++) begin
        for (int k = 0; k < lanes_per_row; k++) begin
          lane = codec::random_below(32);
          if (!lane_used[row][lane])
            lane_errors(row, lane, 1 + codec::random_below(most), 0, ROW_WORDS - 1);
        end
      end
    endfunction

    // one error in a payload word of a lane, on a bit received as the given value
    static function void lone_error(input int row, input int lane, input bit received);
      int c;
      do
        c = codec::random_below(PAYLOAD_WORDS);
      while (codec::frame_words[ROW_WORDS * row + c][lane] == received);
      flip(ROW_WORDS * row + c, lane);
      lane_used[row][lane] = 1;
    endfunction

    // four errors in one lane that stage one finds some roots for but cannot correct
    static function bit lane_four_errors(input int row, input int lane, input int first, input int last);
      int words[4];
      int roots;
      int degree;
      bit clash;
      for (int attempt = 0; attempt < 400; attempt++) begin
        for (int k = 0; k < 4; k++) begin
          do begin
            words[k] = first + codec::random_below(last - first + 1);
            clash = 0;
            for (int i = 0; i < k; i++)
              if (words[i] == words[k])
                clash = 1;
            if (words[k] < PAYLOAD_WORDS) begin
              degree = codec::stage_two_position(PAYLOAD_WORDS * row + words[k], lane);
              if (codeword_used[codec::position_codeword])
                clash = 1;
            end
          end while (clash);
          codec::try_degrees[k] = 1019 - words[k];
        end
        roots = codec::bch_try(4, ROW_WORDS);
        if (roots != codec::try_nu && roots > 0) begin
          for (int k = 0; k < 4; k++)
            flip(ROW_WORDS * row + words[k], lane);
          lane_used[row][lane] = 1;
          return 1;
        end
      end
      return 0;
    endfunction

    // four errors of stage-two codeword j in one lane of one row: stage one leaves the lane,
    // stage two finds roots but fewer than its degree
    static function bit stage_two_failure(input int codeword, input int row, input int lane);
      int candidates[16];
      int count;
      int v;
      int pick[4];
      int roots;
      count = 0;
      for (int slot = 0; slot < stage_two_pairs_of(codeword); slot++) begin
        for (int half = 0; half < 2; half++) begin
          v = 2 * (codeword + 128 * slot) + half;
          if (v / PAYLOAD_WORDS == row && count < 16) begin
            candidates[count] = v;
            count++;
          end
        end
      end
      if (count < 4)
        return 0;
      for (int a = 0; a < count; a++)
        for (int b = a + 1; b < count; b++)
          for (int c = b + 1; c < count; c++)
            for (int d = c + 1; d < count; d++) begin
              pick[0] = candidates[a];
              pick[1] = candidates[b];
              pick[2] = candidates[c];
              pick[3] = candidates[d];
              for (int k = 0; k < 4; k++)
                codec::try_degrees[k] = 1019 - pick[k] % PAYLOAD_WORDS;
              roots = codec::bch_try(4, ROW_WORDS);
              if (roots == codec::try_nu)
                continue;
              for (int k = 0; k < 4; k++) begin
                codec::try_degrees[k] = codec::stage_two_position(pick[k], lane);
              end
              roots = codec::bch_try(4, codec::stage_two_length(codeword));
              if (roots == codec::try_nu || roots == 0)
                continue;
              for (int k = 0; k < 4; k++)
                flip(codec::payload_word(pick[k]), lane);
              lane_used[row][lane] = 1;
              codeword_used[codeword] = 1;
              return 1;
            end
      return 0;
    endfunction

    // Four errors in every lane of a row, which stage one cannot correct. Lane b puts them in
    // codewords 4b + k + shift (mod 128), so each stage-two codeword gets exactly one.
    static function bit stage_two_row(input int row, input int shift);
      int candidates[16];
      int count;
      int v;
      int codeword;
      int words[4];
      int roots;
      bit found;
      for (int lane = 0; lane < 32; lane++) begin
        if (lane_used[row][lane])
          return 0;
        found = 0;
        for (int attempt = 0; attempt < 200 && !found; attempt++) begin
          for (int k = 0; k < 4; k++) begin
            codeword = (4 * lane + k + shift) % 128;
            count = 0;
            for (int slot = 0; slot < stage_two_pairs_of(codeword); slot++) begin
              for (int half = 0; half < 2; half++) begin
                v = 2 * (codeword + 128 * slot) + half;
                if (v / PAYLOAD_WORDS == row && count < 16) begin
                  candidates[count] = v % PAYLOAD_WORDS;
                  count++;
                end
              end
            end
            // the codeword's parity word, when this row holds it
            if (codeword / 32 == row && lane < 30 && count < 16) begin
              candidates[count] = 956 + codeword % 32;
              count++;
            end
            words[k] = candidates[codec::random_below(count)];
            codec::try_degrees[k] = 1019 - words[k];
          end
          roots = codec::bch_try(4, ROW_WORDS);
          found = roots != codec::try_nu;
        end
        if (!found)
          return 0;
        for (int k = 0; k < 4; k++)
          flip(ROW_WORDS * row + words[k], lane);
        lane_used[row][lane] = 1;
      end
      return 1;
    endfunction

    // The specification's four stage-one errors with D = 0 and S5 != S1^5 (degrees 64, 353, 369
    // and 938), moved up by shift degrees. Stage two gets the ones in payload words, one to a
    // codeword, and corrects them.
    static function void lane_d_zero(input int row, input int lane, input int shift);
      int degrees[4] = '{64, 353, 369, 938};
      int column;
      int degree;
      for (int k = 0; k < 4; k++)
        codec::try_degrees[k] = degrees[k] + shift;
      codec::bch_try_syndromes(4);
      if (!codec::bch_try_d_zero())
        note_error("stage-one pattern without D = 0");
      for (int k = 0; k < 4; k++) begin
        column = 1019 - degrees[k] - shift;
        if (column < PAYLOAD_WORDS) begin
          degree = codec::stage_two_position(PAYLOAD_WORDS * row + column, lane);
          if (codeword_used[codec::position_codeword])
            note_error("stage-one pattern meets a stage-two codeword twice");
          codeword_used[codec::position_codeword] = 1;
        end
        flip(ROW_WORDS * row + column, lane);
      end
      lane_used[row][lane] = 1;
    endfunction

    // Two stage-one parity degrees that make a lane with errors in columns first and second
    // uncorrectable with D != 0, so stage one leaves it whatever the D = 0 rule
    static int parity_low;
    static int parity_high;

    static function bit stage_one_parity_pair(input int first, input int second);
      int roots;
      for (int low = 0; low < 30; low++) begin
        for (int high = low + 1; high < 30; high++) begin
          codec::try_degrees[0] = 1019 - first;
          codec::try_degrees[1] = 1019 - second;
          codec::try_degrees[2] = low;
          codec::try_degrees[3] = high;
          codec::bch_try_syndromes(4);
          if (codec::gf10_mul(codec::gf10_mul(codec::try_s1, codec::try_s1), codec::try_s1) == codec::try_s3)
            continue;
          roots = codec::bch_try(4, ROW_WORDS);
          if (roots != codec::try_nu) begin
            parity_low = low;
            parity_high = high;
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Four errors of stage-two codeword j with D = 0 and S5 != S1^5, two in each of two lanes of
    // one row. The solver without the S5 check would find one root inside the codeword. Two more
    // errors in each lane's stage-one parity, which stage two does not cover, keep stage one off.
    static function bit stage_two_d_zero(input int codeword, input int row);
      int columns[16];
      int count;
      int v;
      int pick[4];
      int lanes[2];
      int parity[4];
      if (codeword_used[codeword])
        return 0;
      count = 0;
      for (int slot = 0; slot < stage_two_pairs_of(codeword); slot++) begin
        for (int half = 0; half < 2; half++) begin
          v = 2 * (codeword + 128 * slot) + half;
          if (v / PAYLOAD_WORDS == row && count < 16) begin
            columns[count] = v % PAYLOAD_WORDS;
            count++;
          end
        end
      end
      for (int a = 0; a < 32; a++) begin
        for (int b = a + 1; b < 32; b++) begin
          if (lane_used[row][a] || lane_used[row][b])
            continue;
          for (int i1 = 0; i1 < count; i1++)
            for (int i2 = i1 + 1; i2 < count; i2++)
              for (int k1 = 0; k1 < count; k1++)
                for (int k2 = k1 + 1; k2 < count; k2++) begin
                  pick[0] = columns[i1];
                  pick[1] = columns[i2];
                  pick[2] = columns[k1];
                  pick[3] = columns[k2];
                  lanes[0] = a;
                  lanes[1] = b;
                  for (int k = 0; k < 4; k++)
                    codec::try_degrees[k] = codec::stage_two_position(PAYLOAD_WORDS * row + pick[k], lanes[k / 2]);
                  codec::bch_try_syndromes(4);
                  if (!codec::bch_try_d_zero())
                    continue;
                  if (codec::gf10_log[codec::try_s1] >= codec::stage_two_length(codeword))
                    continue;
                  if (!stage_one_parity_pair(pick[0], pick[1]))
                    continue;
                  parity[0] = parity_low;
                  parity[1] = parity_high;
                  if (!stage_one_parity_pair(pick[2], pick[3]))
                    continue;
                  parity[2] = parity_low;
                  parity[3] = parity_high;
                  for (int k = 0; k < 4; k++) begin
                    flip(ROW_WORDS * row + pick[k], lanes[k / 2]);
                    flip(ROW_WORDS * row + 1019 - parity[k], lanes[k / 2]);
                  end
                  lane_used[row][a] = 1;
                  lane_used[row][b] = 1;
                  codeword_used[codeword] = 1;
                  return 1;
                end
        end
      end
      return 0;
    endfunction

    static function int stage_two_pairs_of(input int codeword);
      return codeword < 120 ? 15 : 14;
    endfunction

    // placing frames on the line

    static function int add_frame(input int mode, input int break_kind, input int break_word, input int gap, input int late_words);
      int f;
      int s;
      int words;
      f = frame_count;
      if (f >= MAX_FRAMES) begin
        note_error("too many frames");
        return 0;
      end
      frame_count++;
      s = cursor;
      f_start[f] = s;
      f_mode[f] = mode;
      f_break[f] = break_kind;
      f_break_word[f] = break_word;
      f_late_words[f] = late_words;
      words = (break_kind == BREAK_EARLY || break_kind == BREAK_DROP) ? break_word : FRAME_WORDS;
      for (int w = 0; w < words; w++) begin
        stim_valid[s + w] = 1;
        stim_start[s + w] = w == 0;
        stim_data[s + w] = codec::frame_words[w];
      end
      if (mode == EFEC)
        codec::bch_decode_frame();
      else
        codec::rs_decode_frame();
      for (int w = 0; w < FRAME_WORDS; w++)
        f_words[f][w] = codec::frame_words[w];
      f_ones[f] = codec::count_ones;
      f_zeros[f] = codec::count_zeros;
      f_unc[f] = codec::count_uncorrectable;
      f_lanes[f] = codec::count_stage_one_lanes;
      f_stage_two[f] = codec::count_stage_two_codewords;
      f_partial[f] = codec::count_stage_two_partial;
      cursor = s + words;
      if (break_kind == BREAK_LATE) begin
        for (int k = 0; k < late_words; k++)
          stim_valid[cursor + k] = 1;
        cursor += late_words;
      end
      cursor += gap;
      return f;
    endfunction

    // scan capture mode (scan_mode high, scan_en low) over cycles first..last
    static function void scan_capture(input int first, input int last);
      for (int n = first; n <= last && n < MAX_CYCLES; n++)
        stim_scan_mode[n] = 1;
    endfunction

    // Frames this close to a core reset release are ignored. In scan capture mode the
    // synchronizers are bypassed, so none are.
    static function int release_cycles(input int r);
      return stim_scan_mode[reset_release[r]] ? 0 : CORE_RELEASE_CYCLES;
    endfunction

    static function void core_reset_window(input int first_low, input int first_high);
      reset_assert[reset_count] = first_low;
      reset_release[reset_count] = first_high;
      reset_count++;
      for (int n = first_low; n < first_high; n++)
        core_reset[n] = 1;
    endfunction

    // a core reset of a few cycles with the line idle, then irq and every register
    static function void short_core_reset(input int first_low, input int cycles);
      int i;
      core_reset_window(first_low, first_low + cycles);
      i = add_op(OP_IRQ_LEVEL, first_low + 10, 0, 32'h0, 0);
      all_register_checks(first_low + 20);
    endfunction

    // AXI operation list, in time order

    static function int add_op(input int kind, input int at, input int addr, input logic [31:0] data, input int flags);
      int i;
      i = op_count;
      if (i >= MAX_OPS) begin
        note_error("too many AXI operations");
        return 0;
      end
      op_count++;
      op_kind[i] = kind;
      op_at[i] = at;
      op_addr[i] = addr;
      op_data[i] = data;
      op_strb[i] = 4'hF;
      op_expect[i] = '0;
      op_mask[i] = '0;
      op_flags[i] = flags;
      op_frame[i] = -1;
      op_offset[i] = 0;
      op_raddr[i] = 0;
      return i;
    endfunction

    static function void write(input int at, input int addr, input logic [31:0] data);
      void'(add_op(OP_WRITE, at, addr, data, 0));
    endfunction

    static function void write_strobe(input int at, input int addr, input logic [31:0] data, input logic [3:0] strb);
      int i;
      i = add_op(OP_WRITE, at, addr, data, 0);
      op_strb[i] = strb;
    endfunction

    static function void read(input int at, input int addr);
      void'(add_op(OP_READ, at, addr, '0, 0));
    endfunction

    static function void read_expect(input int at, input int addr, input logic [31:0] value, input logic [31:0] mask);
      int i;
      i = add_op(OP_READ, at, addr, '0, F_EXPECT);
      op_expect[i] = value;
      op_mask[i] = mask;
    endfunction

    static function void clear_status(input int at);
      void'(add_op(OP_CLEAR_STATUS, at, REG_STATUS, '0, 0));
    endfunction

    static function void set_mode(input int at, input int mode);
      write(at, REG_CONTROL, 32'(mode));
    endfunction

    // count and status reads around one frame's delivery
    static function void frame_checks(input int f);
      read(out_first(f) + 300, REG_CORRECTED_ONES);
      read(out_last(f) + DONE_WINDOW + 20, REG_CORRECTED_ONES);
      read(out_last(f) + DONE_WINDOW + 24, REG_CORRECTED_ZEROS);
      read(out_last(f) + DONE_WINDOW + 28, REG_UNCORRECTABLE);
      read(out_last(f) + DONE_WINDOW + 32, REG_FRAMES_DELIVERED);
      read(out_last(f) + DONE_WINDOW + 36, REG_FRAMES_LOST);
      read(out_last(f) + DONE_WINDOW + 40, REG_FRAMES_DROPPED);
      clear_status(out_last(f) + DONE_WINDOW + 44);
    endfunction

    static function void all_register_checks(input int at);
      for (int addr = 0; addr <= 'h24; addr += 4)
        read(at + 2 * addr, addr);
      clear_status(at + 'h60);
    endfunction

    // first cycle of an AXI reset, after two cycles with transfers pending
    static function int axi_reset_assert(input int i);
      return op_at[i] + ((op_flags[i] & F_PENDING) != 0 ? 4 : 0);
    endfunction

    // release cycle of an AXI reset, which for a short one is its first cycle
    static function int axi_reset_release(input int i);
      return axi_reset_assert(i) + 2 * op_data[i];
    endfunction

    // mode of a frame that starts at a cycle, from the CONTROL writes MODE_MARGIN cycles
    // before it and the AXI resets released by then
    static function int mode_at(input int start);
      int mode;
      mode = 0;
      for (int i = 0; i < op_count; i++) begin
        if (op_kind[i] == OP_WRITE && op_addr[i] == REG_CONTROL && op_strb[i][0] && op_at[i] <= start - MODE_MARGIN)
          mode = int'(op_data[i][0]);
        if (op_kind[i] == OP_AXI_RESET && axi_reset_release(i) <= start)
          mode = 0;
      end
      return mode;
    endfunction

    static function void add_event(input int kind, input int first, input int last, input int f);
      if (event_count >= MAX_EVENTS) begin
        note_error("too many register events");
        return;
      end
      ev_kind[event_count] = kind;
      ev_first[event_count] = first;
      ev_last[event_count] = last;
      ev_frame[event_count] = f;
      event_count++;
    endfunction

    static function void show(input int f, input int first, input int last);
      for (int c = first; c <= last; c++) begin
        if (c < 0 || c >= MAX_CYCLES) begin
          note_error("expected stream beyond the schedule");
          return;
        end
        if (exp_valid[c])
          note_error($sformatf("frames overlap at the client in cycle %0d", c));
        exp_valid[c] = 1;
        exp_start[c] = c == out_first(f);
        exp_data[c] = f_words[f][c - out_first(f)];
      end
    endfunction

    // stable sort of the operations by time
    static function void sort_ops();
      int kind;
      int at;
      int addr;
      logic [31:0] data;
      logic [3:0] strb;
      logic [31:0] expect_value;
      logic [31:0] mask;
      int flags;
      int frame;
      int offset;
      int raddr;
      int j;
      for (int i = 1; i < op_count; i++) begin
        kind = op_kind[i];
        at = op_at[i];
        addr = op_addr[i];
        data = op_data[i];
        strb = op_strb[i];
        expect_value = op_expect[i];
        mask = op_mask[i];
        flags = op_flags[i];
        frame = op_frame[i];
        offset = op_offset[i];
        raddr = op_raddr[i];
        j = i - 1;
        while (j >= 0 && op_at[j] > at) begin
          op_kind[j + 1] = op_kind[j];
          op_at[j + 1] = op_at[j];
          op_addr[j + 1] = op_addr[j];
          op_data[j + 1] = op_data[j];
          op_strb[j + 1] = op_strb[j];
          op_expect[j + 1] = op_expect[j];
          op_mask[j + 1] = op_mask[j];
          op_flags[j + 1] = op_flags[j];
          op_frame[j + 1] = op_frame[j];
          op_offset[j + 1] = op_offset[j];
          op_raddr[j + 1] = op_raddr[j];
          j--;
        end
        op_kind[j + 1] = kind;
        op_at[j + 1] = at;
        op_addr[j + 1] = addr;
        op_data[j + 1] = data;
        op_strb[j + 1] = strb;
        op_expect[j + 1] = expect_value;
        op_mask[j + 1] = mask;
        op_flags[j + 1] = flags;
        op_frame[j + 1] = frame;
        op_offset[j + 1] = offset;
        op_raddr[j + 1] = raddr;
      end
    endfunction

    // outcome of every frame from the interface rules, then the expected client stream
    static function void resolve();
      int last_efec_end;
      int last_efec_start;
      int cut_at;
      int brk;
      int visible_end;
      int latest;
      bit ignored;
      last_efec_end = -100000;
      last_efec_start = -100000;
      latest = 0;
      sort_ops();
      for (int f = 0; f < frame_count; f++) begin
        if (mode_at(f_start[f]) != f_mode[f])
          note_error($sformatf("frame %0d mode differs from CONTROL", f));
        for (int i = 0; i < op_count; i++) begin
          if (op_at[i] > f_start[f] - MODE_MARGIN && op_at[i] <= f_start[f] + 2 &&
              op_kind[i] == OP_WRITE && op_addr[i] == REG_CONTROL)
            note_error($sformatf("mode change too close to the start of frame %0d", f));
          if (op_kind[i] == OP_AXI_RESET && op_at[i] <= f_start[f] + 2 &&
              (f_start[f] < axi_reset_release(i) || f_start[f] < axi_reset_assert(i) + AXI_MODE_CYCLES))
            note_error($sformatf("AXI reset too close to the start of frame %0d", f));
        end

        cut_at = -1;
        for (int r = 0; r < reset_count; r++) begin
          if (f_start[f] >= reset_assert[r] && f_start[f] < reset_release[r])
            note_error($sformatf("frame %0d starts inside a core reset", f));
          if (reset_assert[r] > f_start[f] && reset_assert[r] <= out_last(f) + DONE_WINDOW)
            cut_at = reset_assert[r];
          if (last_efec_start < reset_assert[r] && f_start[f] >= reset_release[r])
            last_efec_end = -100000;
        end
        ignored = 0;
        for (int r = 0; r < reset_count; r++)
          if (f_start[f] >= reset_release[r] && f_start[f] < reset_release[r] + release_cycles(r))
            ignored = 1;
        brk = break_cycle(f);

        if (ignored) begin
          f_outcome[f] = OUT_CUT;
        end else if (cut_at >= 0) begin
          f_outcome[f] = OUT_CUT;
          if (f_break[f] != BREAK_NONE)
            note_error("broken frame cut by a reset");
          if (cut_at > out_first(f))
            show(f, out_first(f), cut_at - 1);
        end else if (f_mode[f] == GFEC && out_first(f) <= last_efec_end + ROW_WORDS) begin
          // dropped at its start, and counted only as dropped if it is broken later
          f_outcome[f] = OUT_DROPPED;
          if (out_first(f) > last_efec_end + ROW_WORDS - 8)
            note_error($sformatf("frame %0d too near the drop limit", f));
          add_event(EV_DROPPED, f_start[f], out_last(f) + DONE_WINDOW, f);
        end else if (f_break[f] == BREAK_EARLY || f_break[f] == BREAK_DROP) begin
          f_outcome[f] = OUT_LOST;
          if (f_mode[f] == GFEC && out_first(f) <= last_efec_end + ROW_WORDS + 8)
            note_error($sformatf("frame %0d too near the drop limit", f));
          add_event(EV_LOST, brk, (brk > out_last(f) ? brk : out_last(f)) + DONE_WINDOW, f);
          // a GFEC frame broken at word k >= 2,045 shows words 0 to k - 2,045
          visible_end = brk + 3;
          if (f_mode[f] == GFEC && visible_end >= out_first(f))
            show(f, out_first(f), visible_end);
        end else begin
          f_outcome[f] = OUT_DELIVERED;
          if (f_mode[f] == GFEC && out_first(f) <= last_efec_end + ROW_WORDS + 8)
            note_error($sformatf("frame %0d too near the drop limit", f));
          show(f, out_first(f), out_last(f));
          add_event(EV_DONE, out_last(f), out_last(f) + DONE_WINDOW, f);
          if (f_mode[f] == EFEC) begin
            last_efec_end = out_last(f);
            last_efec_start = f_start[f];
          end
        end
        if (f_break[f] == BREAK_LATE)
          add_event(EV_LOST, brk, brk + latency(f_mode[f]) + FRAME_WORDS + DONE_WINDOW, f);
        if (out_last(f) + DONE_WINDOW > latest)
          latest = out_last(f) + DONE_WINDOW;
      end
      for (int e = 0; e < event_count; e++)
        if (ev_last[e] > latest)
          latest = ev_last[e];
      if (op_count > 0 && op_at[op_count - 1] > latest)
        latest = op_at[op_count - 1];
      // every register once more after the last event
      all_register_checks(latest + 40);
      end_cycle = latest + 300;
      if (end_cycle >= MAX_CYCLES)
        note_error("schedule longer than the stimulus arrays");
    endfunction

    // expected register value at core cycle t; mask holds the bits that are certain
    static function void expect_register(input int addr, input int t, output logic [31:0] value, output logic [31:0] mask);
      int last_done;
      int count;
      bit unsure;
      bit set;
      bit bit_unsure;
      int low;
      int kind;
      value = '0;
      mask = '1;
      case (addr)
        REG_VERSION:
          value = VERSION_VALUE;
        REG_CONTROL: begin
          value = control_model & 32'h1;
          mask = 32'h1;
        end
        REG_IRQ_ENABLE: begin
          value = irq_enable_model & 32'hF;
          mask = 32'hF;
        end
        REG_CORRECTED_ONES, REG_CORRECTED_ZEROS, REG_UNCORRECTABLE: begin
          mask = 32'hFFFF;
          last_done = -1;
          unsure = 0;
          for (int e = 0; e < event_count; e++) begin
            if (ev_kind[e] != EV_DONE)
              continue;
            if (ev_last[e] < axi_assert_cycle)
              continue;
            if (ev_first[e] < axi_release_cycle || (ev_first[e] <= t + 1 && ev_last[e] >= t - 1)) begin
              if (ev_first[e] <= t + 1)
                unsure = 1;
            end else if (ev_last[e] < t - 1) begin
              last_done = e;
            end
          end
          if (unsure)
            mask = '0;
          else if (last_done >= 0) begin
            if (addr == REG_CORRECTED_ONES)
              value = 32'(f_ones[ev_frame[last_done]]);
            else if (addr == REG_CORRECTED_ZEROS)
              value = 32'(f_zeros[ev_frame[last_done]]);
            else
              value = 32'(f_unc[ev_frame[last_done]]);
          end
        end
        REG_FRAMES_DELIVERED, REG_FRAMES_LOST, REG_FRAMES_DROPPED: begin
          mask = 32'hFFFF;
          kind = addr == REG_FRAMES_DELIVERED ? EV_DONE : (addr == REG_FRAMES_LOST ? EV_LOST : EV_DROPPED);
          count = 0;
          unsure = 0;
          for (int e = 0; e < event_count; e++) begin
            if (ev_kind[e] != kind || ev_last[e] < axi_assert_cycle)
              continue;
            if (ev_first[e] < axi_release_cycle || (ev_first[e] <= t + 1 && ev_last[e] >= t - 1)) begin
              if (ev_first[e] <= t + 1)
                unsure = 1;
            end else if (ev_last[e] < t - 1) begin
              count++;
            end
          end
          value = 32'(count % 65536);
          if (unsure)
            mask = '0;
        end
        REG_STATUS: begin
          mask = 32'h1F;
          for (int b = 0; b < 4; b++) begin
            low = status_clear[b] > axi_release_cycle ? status_clear[b] : axi_release_cycle;
            set = 0;
            bit_unsure = 0;
            for (int e = 0; e < event_count; e++) begin
              if (b == 0 && ev_kind[e] != EV_DONE)
                continue;
              if (b == 1 && !(ev_kind[e] == EV_DONE && f_unc[ev_frame[e]] > 0))
                continue;
              if (b == 2 && ev_kind[e] != EV_LOST)
                continue;
              if (b == 3 && ev_kind[e] != EV_DROPPED)
                continue;
              if (ev_last[e] < low - 2 || ev_first[e] > t + 1)
                continue;
              if (ev_first[e] > low + 2 && ev_last[e] < t - 1)
                set = 1;
              else
                bit_unsure = 1;
            end
            value[b] = set;
            if (bit_unsure && !set)
              mask[b] = 0;
          end
        end
        default:
          value = '0;
      endcase
    endfunction

    // run-time register state

    static function void apply_write(input int addr, input logic [31:0] data, input logic [3:0] strb, input int t);
      if (addr == REG_CONTROL && strb[0])
        control_model[7:0] = data[7:0];
      if (addr == REG_IRQ_ENABLE && strb[0])
        irq_enable_model[7:0] = data[7:0];
      if (addr == REG_STATUS && strb[0])
        for (int b = 0; b < 4; b++)
          if (data[b])
            status_clear[b] = t;
    endfunction

    static function void apply_axi_reset(input int first_low, input int first_high);
      control_model = '0;
      irq_enable_model = '0;
      axi_assert_cycle = first_low;
      // events in the first three axi_clk cycles after the release are not recorded
      axi_release_cycle = first_high + 6;
    endfunction

    // tests

    static function void frame_summary(input int f);
      string outcome;
      case (f_outcome[f])
        OUT_DELIVERED: outcome = "delivered";
        OUT_DROPPED: outcome = "dropped";
        OUT_LOST: outcome = "lost";
        default: outcome = "cut by reset";
      endcase
      $display("frame %0d: %s from cycle %0d, %s; %0d ones %0d zeros %0d uncorrectable (stage-one lanes %0d, stage-two codewords %0d, %0d of them with flips)",
               f, f_mode[f] == EFEC ? "EFEC" : "GFEC", f_start[f], outcome, f_ones[f], f_zeros[f], f_unc[f],
               f_lanes[f], f_stage_two[f], f_partial[f]);
    endfunction

    static function void gfec_random_errors(input int most, input int uncorrectable);
      for (int row = 0; row < 4; row++)
        for (int codeword = 0; codeword < 16; codeword++)
          rs_errors(row, codeword, codec::random_below(most + 1));
      for (int k = 0; k < uncorrectable; k++)
        rs_errors(codec::random_below(4), codec::random_below(16), 9 + codec::random_below(6));
    endfunction

    // count errors, two of them at degrees 254 and 253, which the row's first visits read
    static function void rs_top_errors(input int row, input int codeword, input int count);
      bit taken[255];
      int degree;
      for (int d = 0; d < 255; d++)
        taken[d] = d >= 253;
      codec::rs_xor(row, codeword, 254, 1 + codec::random_below(255));
      codec::rs_xor(row, codeword, 253, 1 + codec::random_below(255));
      for (int k = 2; k < count; k++) begin
        do
          degree = codec::random_below(255);
        while (taken[degree]);
        taken[degree] = 1;
        codec::rs_xor(row, codeword, degree, 1 + codec::random_below(255));
      end
    endfunction

    // GFEC frame A broken at word k, then a whole frame B: by the start of B when gap is 0, else
    // by a line_valid drop gap cycles ahead of it. Heavy frames have seven errors in every
    // codeword. Otherwise every codeword of A is uncorrectable and B has no error.
    static function void cut_then_whole(input int k, input int gap, input bit heavy);
      int f;
      new_frame(GFEC);
      for (int row = 0; row < 4; row++)
        for (int codeword = 0; codeword < 16; codeword++)
          rs_errors(row, codeword, heavy ? 7 : 9 + codec::random_below(8));
      f = add_frame(GFEC, gap == 0 ? BREAK_EARLY : BREAK_DROP, k, gap, 0);
      new_frame(GFEC);
      if (heavy)
        for (int row = 0; row < 4; row++)
          for (int codeword = 0; codeword < 16; codeword++)
            rs_top_errors(row, codeword, 7);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      if (f_unc[f] != 0 || (heavy && f_ones[f] + f_zeros[f] == 0) || (!heavy && f_unc[f - 1] != 64))
        note_error("cut and whole frames not decoded as planned in the reference");
    endfunction

    static function void build_gfec_random();
      int f;
      write(20, REG_IRQ_ENABLE, 32'h2);
      new_frame(GFEC);
      gfec_random_errors(2, 0);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(8, 0);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(8, 5);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      new_frame(GFEC);
      // parity bytes only
      for (int row = 0; row < 4; row++)
        for (int codeword = 0; codeword < 16; codeword++)
          rs_parity_errors(row, codeword, 1 + codec::random_below(8));
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);

      // early starts on the first word of rows 1 and 3, one cycle after a row has ended
      new_frame(GFEC);
      gfec_random_errors(4, 0);
      f = add_frame(GFEC, BREAK_EARLY, ROW_WORDS, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(4, 0);
      f = add_frame(GFEC, BREAK_EARLY, 3 * ROW_WORDS, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(4, 1);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);

      // early starts while row 0 or 1 of a frame with every codeword uncorrectable is reported
      // (codeword q with word 16 + q of the row)
      cut_then_whole(2060, 0, 0);
      cut_then_whole(2075, 0, 0);
      cut_then_whole(3080, 0, 0);
      cut_then_whole(3095, 0, 0);
      for (int i = 0; i < frame_count; i++)
        frame_checks(i);
    endfunction

    static function void build_gfec_burst();
      int f;
      write(20, REG_IRQ_ENABLE, 32'hF);
      new_frame(GFEC);
      rs_burst(1, 300, 32);
      rs_burst(2, 301, 32);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      new_frame(GFEC);
      rs_burst(2, 988, 32);
      rs_burst(3, 0, 32);
      rs_burst(0, 640, 32);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      new_frame(GFEC);
      rs_burst(0, 512, 32);
      rs_burst(1, 513, 32);
      rs_errors(1, 6, 1);
      rs_errors(2, 0, 9);
      rs_errors(2, 15, 12);
      rs_errors(3, 7, 16);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);

      // odd start cycle, dense lists against the list writes
      cursor += 3;
      new_frame(GFEC);
      rs_burst(0, 400, 32);
      rs_burst(1, 420, 32);
      rs_burst(2, 380, 32);
      rs_burst(3, 700, 32);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(8, 1);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);

      // dense lists cut during the first four words of the readout of row 0 or 1
      cut_then_whole(2044, 0, 1);
      cut_then_whole(2047, 0, 1);
      cut_then_whole(3064, 0, 1);
      cut_then_whole(3067, 0, 1);
      cut_then_whole(2044, 30, 1);
      cut_then_whole(3067, 5, 1);

      // bursts at word 406 of rows 0 and 2, whose readout fetches hold list port A while locator
      // 5 writes the lists of rows 1 and 3 (4 errors in every codeword), so that its writes wait
      new_frame(GFEC);
      rs_burst(0, 406, 32);
      rs_burst(2, 406, 32);
      for (int codeword = 0; codeword < 16; codeword++) begin
        rs_errors(1, codeword, 4);
        rs_errors(3, codeword, 4);
      end
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);

      // row changes: a line burst over the last 20 words of row 0 and the first 4 of row 1
      // (5 errors at degrees 4 to 0, then 1 at degree 254), and one of 36 words over the same change
      cursor += 1;
      new_frame(GFEC);
      rs_burst(0, ROW_WORDS - 20, 20);
      rs_burst(1, 0, 4);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      new_frame(GFEC);
      rs_burst(0, ROW_WORDS - 16, 16);
      rs_burst(1, 0, 20);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      // every row change of a frame and into the next frame, at each start cycle modulo 8 (frames
      // 4 and 5 back to back): each codeword has errors at its row's last degrees and at the next
      // row's first degrees
      for (int j = 0; j < 9; j++) begin
        new_frame(GFEC);
        row_change_errors(j);
        f = add_frame(GFEC, BREAK_NONE, 0, j == 4 ? 0 : 1, 0);
      end
      for (int i = 0; i < frame_count; i++)
        frame_checks(i);
    endfunction

    // Row-change sweep, one slice a seed (0 to 143; not a run of the bench's list, see the
    // README): seed = 16 m + 2 (k - 1) + role. Every codeword of the rows that end a tested row
    // change has k errors at degrees k - 1 to 0, and every codeword of the rows that start one has
    // m errors at degrees 254 down. Role 0 tests the changes from row 0 to 1 and from 2 to 3, role 1
    // those from 1 to 2 and from row 3 into the next frame's row 0. Sixteen frames: each start
    // cycle modulo 8 twice, the first of each pair back to back with the second.
    static function void build_gfec_row_sweep(input int seed);
      int f;
      int role;
      int k;
      int m;
      role = seed % 2;
      k = 1 + (seed / 2) % 8;
      m = seed / 16;
      write(20, REG_IRQ_ENABLE, 32'hF);
      for (int j = 0; j < 16; j++) begin
        new_frame(GFEC);
        for (int row = 0; row < 4; row++)
          for (int codeword = 0; codeword < 16; codeword++)
            if ((row % 2) == role)
              for (int d = 0; d < k; d++)
                codec::rs_xor(row, codeword, d, 1 + codec::random_below(255));
            else
              for (int d = 0; d < m; d++)
                codec::rs_xor(row, codeword, 254 - d, 1 + codec::random_below(255));
        f = add_frame(GFEC, BREAK_NONE, 0, j % 2, 0);
      end
      for (int i = 0; i < frame_count; i++)
        frame_checks(i);
    endfunction

    // Errors at the first and last degrees of every codeword of a frame. Codeword q of row r has
    // k errors at degrees k - 1 to 0 and 7 - k at degrees 254 down, 8 in all for codeword 15; k
    // runs through 1 to 7 with q, r and the frame, so that each row change pairs the last degrees
    // of one row with the first degrees of the next in many counts.
    static function void row_change_errors(input int j);
      int k;
      int total;
      for (int row = 0; row < 4; row++) begin
        for (int codeword = 0; codeword < 16; codeword++) begin
          k = 1 + (codeword + 3 * row + 5 * j) % 7;
          total = codeword == 15 ? 8 : 7;
          for (int d = 0; d < k; d++)
            codec::rs_xor(row, codeword, d, 1 + codec::random_below(255));
          for (int d = 0; d < total - k; d++)
            codec::rs_xor(row, codeword, 254 - d, 1 + codec::random_below(255));
        end
      end
    endfunction

    // one error in each part of the FEC area of every row, on lanes of their own
    static function void fec_area_errors();
      int words[5] = '{960, 987, 988, 989, 1019};
      int lane;
      for (int row = 0; row < 4; row++) begin
        for (int k = 0; k < 5; k++) begin
          do
            lane = codec::random_below(30);
          while (lane_used[row][lane]);
          flip(ROW_WORDS * row + words[k], lane);
          lane_used[row][lane] = 1;
        end
      end
    endfunction

    static function void efec_random_errors(input int heavy);
      int lane;
      fec_area_errors();
      light_lane_errors(24, 3);
      for (int k = 0; k < 8; k++)
        lane_errors(codec::random_below(4), codec::random_below(32), 1, 956, 1019);
      if (heavy) begin
        for (int row = 0; row < 4; row++) begin
          for (int k = 0; k < 2; k++) begin
            lane = codec::random_below(32);
            if (!lane_used[row][lane])
              lane_errors(row, lane, 4, 0, 987);
          end
        end
      end
    endfunction

    static function void build_efec_random();
      int f;
      set_mode(20, EFEC);
      write(24, REG_IRQ_ENABLE, 32'h2);
      new_frame(EFEC);
      efec_random_errors(0);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      new_frame(EFEC);
      // stage-two parity with the lane left to stage two
      lane_errors(1, 3, 4, 956, 987);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      for (int i = 0; i < frame_count; i++)
        frame_checks(i);
    endfunction

    static function void build_efec_lanes();
      int f;
      set_mode(20, EFEC);
      write(24, REG_IRQ_ENABLE, 32'hF);

      new_frame(EFEC);
      if (!stage_two_failure(5, 0, 30))
        note_error("no stage-two failure pattern found");
      if (!stage_two_failure(121, 2, 29))
        note_error("no stage-two failure pattern found");
      for (int row = 0; row < 3; row++)
        for (int k = 0; k < 3; k++)
          if (!lane_four_errors(row, 8 * k + row, 0, 955))
            note_error("no four-error lane pattern found");
      flip(100, 5);
      flip(100, 4);
      for (int k = 0; k < 3; k++)
        codec::frame_words[ROW_WORDS * 3 + 400 + 3 * k] ^= 32'hFFFF_FFFF;
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);

      new_frame(EFEC);
      for (int row = 0; row < 4; row++)
        for (int lane = 0; lane < 32; lane++)
          lane_errors(row, lane, 3, 0, ROW_WORDS - 1);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);

      new_frame(EFEC);
      for (int row = 0; row < 4; row++)
        for (int k = 0; k < 2; k++)
          if (!lane_four_errors(row, 31 - row - 4 * k, 0, 1019))
            note_error("no four-error lane pattern found");
      light_lane_errors(20, 3);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);

      // stage-two corrections in every codeword of two frames in a row
      new_frame(EFEC);
      for (int k = 0; k < 3; k++)
        if (!stage_two_row(k == 2 ? 3 : k, 41 * k))
          note_error("no stage-two row pattern found");
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      new_frame(EFEC);
      for (int k = 0; k < 2; k++)
        if (!stage_two_row(k + 1, 7 + 53 * k))
          note_error("no stage-two row pattern found");
      light_lane_errors(12, 3);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      if (f_stage_two[f - 1] != 0 || f_stage_two[f] != 0)
        note_error("stage-two row pattern left a codeword uncorrectable in the reference");

      // a lone stage-one error in lane 30 or 31 of row 3, then a clean frame
      for (int k = 0; k < 4; k++) begin
        new_frame(EFEC);
        lone_error(3, 30 + k % 2, k / 2);
        f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
        if (f_ones[f] != k / 2 || f_zeros[f] != 1 - k / 2 || f_unc[f] != 0)
          note_error("lone stage-one error not counted once in the reference");
        new_frame(EFEC);
        f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
        if (f_ones[f] != 0 || f_zeros[f] != 0 || f_unc[f] != 0)
          note_error("clean frame with corrections in the reference");
      end
      for (int i = 0; i < frame_count; i++)
        frame_checks(i);
    endfunction

    static function void build_efec_clean();
      int f;
      set_mode(20, EFEC);
      write(24, REG_IRQ_ENABLE, 32'h2);
      new_frame(EFEC);
      f = add_frame(EFEC, BREAK_NONE, 0, 200, 0);
      new_frame(EFEC);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      for (int i = 0; i < frame_count; i++) begin
        if (f_ones[i] != 0 || f_zeros[i] != 0 || f_unc[i] != 0)
          note_error("clean frame with corrections in the reference");
        frame_checks(i);
      end
    endfunction

    // D = 0 with S5 != S1^5 in a stage-one lane and in a stage-two codeword: the solver counts
    // each uncorrectable and flips none of its bits
    static function void build_efec_weight4();
      int f;
      set_mode(20, EFEC);
      write(24, REG_IRQ_ENABLE, 32'h2);

      new_frame(EFEC);
      lane_d_zero(1, 13, 0);
      if (!stage_two_d_zero(37, 2))
        note_error("no stage-two D = 0 pattern found");
      light_lane_errors(8, 3);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      if (f_lanes[f] != 3 || f_stage_two[f] != 1 || f_partial[f] != 0)
        note_error("D = 0 patterns not uncorrectable in the reference");

      // the pattern at the first and last words of a row, and with a bit in stage-one parity
      new_frame(EFEC);
      lane_d_zero(3, 31, 81);
      lane_d_zero(0, 2, -64);
      if (!stage_two_d_zero(125, 1))
        note_error("no stage-two D = 0 pattern found");
      light_lane_errors(8, 3);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      if (f_lanes[f] != 4 || f_stage_two[f] != 1 || f_partial[f] != 0)
        note_error("D = 0 patterns not uncorrectable in the reference");
      for (int i = 0; i < frame_count; i++)
        frame_checks(i);
    endfunction

    static function void build_workload();
      int f;
      write(20, REG_IRQ_ENABLE, 32'h6);
      for (int k = 0; k < 4; k++) begin
        new_frame(GFEC);
        for (int e = 0; e < 12; e++)
          codec::rs_xor(codec::random_below(4), codec::random_below(16), 1 + codec::random_below(254), 1 + codec::random_below(255));
        f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      end
      set_mode(f_start[3] + 2000, EFEC);
      for (int k = 0; k < 4; k++) begin
        new_frame(EFEC);
        for (int e = 0; e < 14; e++)
          flip(1 + codec::random_below(FRAME_WORDS - 1), codec::random_below(32));
        f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      end
      for (int i = 0; i < frame_count; i++) begin
        read(out_last(i) + DONE_WINDOW + 20, REG_CORRECTED_ONES);
        read(out_last(i) + DONE_WINDOW + 24, REG_CORRECTED_ZEROS);
        read(out_last(i) + DONE_WINDOW + 28, REG_UNCORRECTABLE);
        clear_status(out_last(i) + DONE_WINDOW + 32);
      end
    endfunction

    static function void build_mode_changes();
      int f;
      set_mode(20, EFEC);
      write(24, REG_IRQ_ENABLE, 32'hF);
      // heavy stage-one work in rows 0..2 of the EFEC frames before the GFEC stretch
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      new_frame(EFEC);
      light_lane_errors(40, 3);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      set_mode(f_start[1] + 1500, GFEC);
      new_frame(GFEC);
      gfec_random_errors(3, 0);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(4, 1);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      set_mode(f_start[3] + 4040, EFEC);
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_NONE, 0, 2540, 0);
      set_mode(f_start[4] + 100, GFEC);
      new_frame(GFEC);
      gfec_random_errors(2, 0);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      set_mode(f_start[5] + 3000, EFEC);
      new_frame(EFEC);
      efec_random_errors(0);
      f = add_frame(EFEC, BREAK_NONE, 0, 2400, 0);
      set_mode(f_start[6] + 2000, GFEC);
      new_frame(GFEC);
      gfec_random_errors(2, 0);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      // An EFEC frame that needs stage two in every codeword, a dropped GFEC frame of 48 words
      // while its stage-one rows and stage-two solving are still under way, and an EFEC frame
      // right after that.
      set_mode(f_start[7] + 2000, EFEC);
      new_frame(EFEC);
      if (!stage_two_row(1, 11))
        note_error("no stage-two row pattern found");
      for (int lane = 0; lane < 32; lane++)
        lane_errors(3, lane, 3, 0, ROW_WORDS - 1);
      light_lane_errors(12, 3);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      set_mode(f_start[8] + 2000, GFEC);
      new_frame(GFEC);
      gfec_random_errors(4, 0);
      f = add_frame(GFEC, BREAK_EARLY, 48, 0, 0);
      set_mode(f_start[9] + 8, EFEC);
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_NONE, 0, 600, 0);
      // After a gap, an EFEC frame lost at word 100 and a GFEC frame 3,000 cycles after its
      // start. The drop rule counts from the last whole EFEC frame only, so this one is delivered.
      new_frame(EFEC);
      efec_random_errors(0);
      f = add_frame(EFEC, BREAK_DROP, 100, 2900, 0);
      set_mode(f_start[11] + 500, GFEC);
      new_frame(GFEC);
      gfec_random_errors(3, 1);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      for (int i = 0; i < frame_count; i++)
        if ((f_mode[i] == EFEC && f_break[i] == BREAK_NONE) || i == 3 || i == 5 || i == 12)
          frame_checks(i);
    endfunction

    static function void build_broken_frames();
      int f;
      write(20, REG_IRQ_ENABLE, 32'hC);
      // ignored starts while line_valid is low
      for (int n = 30; n < 64; n += 7)
        stim_start[n] = 1;
      new_frame(GFEC);
      gfec_random_errors(2, 0);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(2, 0);
      f = add_frame(GFEC, BREAK_EARLY, 2500, 0, 0);
      // breaks around the first client word: none shown, word 0 only, words 0 to 2
      new_frame(GFEC);
      gfec_random_errors(2, 0);
      f = add_frame(GFEC, BREAK_EARLY, 2044, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(2, 0);
      f = add_frame(GFEC, BREAK_EARLY, 2045, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(2, 0);
      f = add_frame(GFEC, BREAK_DROP, 2047, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(3, 0);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(1, 0);
      f = add_frame(GFEC, BREAK_LATE, 0, 0, 40);
      new_frame(GFEC);
      gfec_random_errors(2, 0);
      f = add_frame(GFEC, BREAK_DROP, 3100, 60, 0);
      for (int n = f_start[f] + 3100; n < cursor; n += 9)
        stim_start[n] = 1;
      new_frame(GFEC);
      gfec_random_errors(2, 0);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      set_mode(f_start[f] + 2000, EFEC);
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_DROP, 100, 50, 0);
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_EARLY, 1500, 0, 0);
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      // a valid drop in the cycle of the previous frame's last client word
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_NONE, 0, 1000, 0);
      new_frame(EFEC);
      efec_random_errors(0);
      f = add_frame(EFEC, BREAK_DROP, out_last(f) - cursor, 60, 0);
      if (break_cycle(f) != out_last(f - 1))
        note_error("break not in the cycle of the last client word");
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      for (int i = 0; i < frame_count; i++)
        if (f_break[i] == BREAK_NONE || f_break[i] == BREAK_LATE)
          frame_checks(i);
    endfunction

    static function void build_resets();
      int f;
      int release_cycle;
      int i;
      int t;
      int pulse;
      set_mode(20, EFEC);
      write(24, REG_IRQ_ENABLE, 32'hF);
      for (int k = 0; k < 3; k++) begin
        new_frame(EFEC);
        efec_random_errors(k);
        if (k < 2)
          f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
        else
          f = add_frame(EFEC, BREAK_EARLY, 1040, 0, 0);
      end
      // core reset from word 1000 of frame 2; its words stop where frame 3 starts, in the
      // first cycle after the reset, and the reset rather than the early start decides its fate.
      // Frame 3 starts inside the release window, so it is ignored and frame 4 is the first taken.
      release_cycle = f_start[2] + 1040;
      core_reset_window(f_start[2] + 1000, release_cycle);
      f_break[2] = BREAK_NONE;
      frame_checks(0);
      i = add_op(OP_READ, release_cycle, REG_CONTROL, '0, F_FIRST);
      read(release_cycle + 8, REG_IRQ_ENABLE);
      read(release_cycle + 12, REG_CORRECTED_ONES);
      read(release_cycle + 16, REG_FRAMES_DELIVERED);
      read(release_cycle + 20, REG_FRAMES_LOST);
      read(release_cycle + 24, REG_STATUS);
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      new_frame(EFEC);
      if (!stage_two_failure(5, 0, 30))
        note_error("no stage-two failure pattern found");
      efec_random_errors(0);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      if (f_stage_two[f] == 0)
        note_error("stage-two failure not uncorrectable in the reference");
      frame_checks(3);
      // AXI reset with a write and a read pending; it ends where frame 5 starts, and a read
      // comes in the first cycle after it. Two pending cycles and ten in reset make 24 core cycles.
      release_cycle = f_start[4] + FRAME_WORDS;
      i = add_op(OP_AXI_RESET, release_cycle - 24, 0, 32'd10, F_PENDING | F_FIRST);
      i = add_op(OP_READ, release_cycle - 24, REG_VERSION, '0, F_FIRST);
      all_register_checks(release_cycle + 100);
      write(release_cycle + 300, REG_IRQ_ENABLE, 32'hF);
      new_frame(GFEC);
      gfec_random_errors(3, 0);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(3, 1);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      frame_checks(4);
      frame_checks(6);

      // Core resets of one and two cycles, at either phase of axi_clk, each after a delivered
      // frame (6, 8, 9 and 11) and the STATUS write of its checks. Every register must stay as it
      // was while the reset clears event counters that are not at zero. Frame 4 leaves a
      // stage-two codeword uncorrectable, frame 5 is dropped, and frames 7 and 10 are lost.
      pulse = out_last(6) + 160;
      pulse += pulse % 2;
      short_core_reset(pulse, 1);

      // CONTROL set to EFEC, then an AXI reset too short for any axi_clk edge to see it.
      // CONTROL reads 0 afterwards, and frames 7 and 8 are GFEC.
      t = pulse + 160;
      set_mode(t, EFEC);
      i = add_op(OP_AXI_RESET, t + 20, 0, 32'd0, F_SHORT);
      i = add_op(OP_READ, t + 20, REG_CONTROL, '0, F_FIRST);
      all_register_checks(t + 40);
      write(t + 160, REG_IRQ_ENABLE, 32'hF);
      cursor = t + 200;
      new_frame(GFEC);
      f = add_frame(GFEC, BREAK_DROP, 20, 20, 0);
      new_frame(GFEC);
      gfec_random_errors(3, 0);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      frame_checks(f);
      pulse = out_last(f) + 160;
      pulse += 1 - pulse % 2;
      short_core_reset(pulse, 1);

      // CONTROL set to EFEC, then an AXI reset of two axi_clk cycles. MODE clears with the other
      // registers, so frame 9, which starts in the release cycle, is GFEC.
      t = pulse + 160;
      t += t % 2;
      set_mode(t, EFEC);
      i = add_op(OP_AXI_RESET, t + 40, 0, 32'd2, F_FIRST);
      i = add_op(OP_READ, t + 40, REG_CONTROL, '0, F_FIRST);
      all_register_checks(t + 60);
      write(t + 180, REG_IRQ_ENABLE, 32'hF);
      cursor = t + 44;
      new_frame(GFEC);
      gfec_random_errors(3, 0);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      frame_checks(f);
      pulse = out_last(f) + 160;
      pulse += pulse % 2;
      short_core_reset(pulse, 2);

      cursor = pulse + 200;
      new_frame(GFEC);
      f = add_frame(GFEC, BREAK_DROP, 20, 20, 0);
      new_frame(GFEC);
      gfec_random_errors(3, 0);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      frame_checks(f);
      pulse = out_last(f) + 160;
      pulse += 1 - pulse % 2;
      short_core_reset(pulse, 2);

      // Scan capture mode once frame 11 has left. The core reset cuts frame 13 in its output,
      // and frame 14 starts in the release cycle, which only the synchronizer bypass allows.
      cursor = pulse + 200;
      scan_capture(cursor - 20, MAX_CYCLES - 1);
      new_frame(GFEC);
      gfec_random_errors(4, 1);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      frame_checks(f);
      new_frame(GFEC);
      gfec_random_errors(2, 0);
      f = add_frame(GFEC, BREAK_EARLY, 2540, 0, 0);
      release_cycle = f_start[f] + 2540;
      core_reset_window(f_start[f] + 2500, release_cycle);
      f_break[f] = BREAK_NONE;
      new_frame(GFEC);
      gfec_random_errors(3, 0);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      frame_checks(f);
    endfunction

    static function void build_axi();
      int f;
      int i;
      int t;
      t = 20;
      // reset values and unmapped addresses
      for (int addr = 0; addr <= 'h24; addr += 4) begin
        read(t, addr);
        t += 6;
      end
      read_expect(t, 'h28, 32'h0, '1);
      read_expect(t + 6, 'h3C, 32'h0, '1);
      read_expect(t + 12, 'h80, 32'h0, '1);
      read_expect(t + 18, 'hFC, 32'h0, '1);
      t += 24;
      // strobes
      write_strobe(t, REG_IRQ_ENABLE, 32'hF, 4'h0);
      read(t + 6, REG_IRQ_ENABLE);
      write_strobe(t + 12, REG_IRQ_ENABLE, 32'hF, 4'h1);
      read(t + 18, REG_IRQ_ENABLE);
      write_strobe(t + 24, REG_IRQ_ENABLE, 32'h0, 4'hE);
      read(t + 30, REG_IRQ_ENABLE);
      write_strobe(t + 36, REG_CONTROL, 32'h1, 4'hE);
      read(t + 42, REG_CONTROL);
      write_strobe(t + 48, REG_CONTROL, 32'h1, 4'h1);
      read(t + 54, REG_CONTROL);
      write_strobe(t + 60, REG_CONTROL, 32'h0, 4'h1);
      read(t + 66, REG_CONTROL);
      t += 72;
      // read-only and unmapped writes
      write(t, REG_VERSION, 32'hFFFF_FFFF);
      write(t + 6, REG_CORRECTED_ONES, 32'hFFFF_FFFF);
      write(t + 12, REG_FRAMES_DELIVERED, 32'hFFFF_FFFF);
      write(t + 18, 'h40, 32'hFFFF_FFFF);
      write(t + 24, 'h28, 32'hFFFF_FFFF);
      t += 30;
      for (int addr = 0; addr <= 'h2C; addr += 4) begin
        read(t, addr);
        t += 6;
      end
      read_expect(t, 'h40, 32'h0, '1);
      t += 6;
      // transfer protocol
      i = add_op(OP_SPLIT_WRITE, t, REG_IRQ_ENABLE, 32'h3, 0);
      i = add_op(OP_SPLIT_WRITE, t + 20, REG_IRQ_ENABLE, 32'h6, F_REVERSED);
      i = add_op(OP_PENDING_WRITE, t + 40, REG_IRQ_ENABLE, 32'h9, 0);
      op_raddr[i] = 'hA;
      i = add_op(OP_PENDING_READ, t + 70, REG_VERSION, '0, 0);
      op_raddr[i] = REG_IRQ_ENABLE;
      t += 100;
      // read and write of one address in one cycle
      i = add_op(OP_SAME_CYCLE, t, REG_IRQ_ENABLE, 32'h1, F_WRITE | F_READ);
      op_raddr[i] = REG_IRQ_ENABLE;
      op_expect[i] = 32'hA;
      op_mask[i] = 32'hF;
      read(t + 10, REG_IRQ_ENABLE);
      clear_status(t + 16);
      t += 30;

      // frame 0 broken, frame 1 with one uncorrectable codeword, frames 2 and 3 with other counts
      cursor = 600;
      new_frame(GFEC);
      f = add_frame(GFEC, BREAK_DROP, 50, 150, 0);
      new_frame(GFEC);
      gfec_random_errors(1, 1);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(2, 0);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(3, 0);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      if (f_ones[1] == f_ones[2] || f_ones[2] == f_ones[3] || f_unc[1] == 0)
        note_error("frames without distinct counts");

      write(t + 40, REG_IRQ_ENABLE, 32'h1);

      // frame 1: the cycle of the frame-done event, seen on irq; then every STATUS bit and enable
      i = add_op(OP_LEARN_EVENT, out_last(1) - 40, 0, '0, 0);
      op_frame[i] = 1;
      t = out_last(1) + DONE_WINDOW + 20;
      read_expect(t, REG_STATUS, 32'h7, 32'h1F);
      i = add_op(OP_IRQ_LEVEL, t + 6, 0, 32'h1, 0);
      write(t + 8, REG_STATUS, 32'h2);
      read_expect(t + 14, REG_STATUS, 32'h5, 32'h1F);
      write(t + 20, REG_IRQ_ENABLE, 32'h2);
      i = add_op(OP_IRQ_LEVEL, t + 26, 0, 32'h0, 0);
      write(t + 28, REG_IRQ_ENABLE, 32'h4);
      i = add_op(OP_IRQ_LEVEL, t + 34, 0, 32'h1, 0);
      write(t + 36, REG_IRQ_ENABLE, 32'h8);
      i = add_op(OP_IRQ_LEVEL, t + 42, 0, 32'h0, 0);
      write(t + 44, REG_IRQ_ENABLE, 32'h1);
      i = add_op(OP_IRQ_LEVEL, t + 50, 0, 32'h1, 0);
      write(t + 52, REG_STATUS, 32'h0);
      read_expect(t + 58, REG_STATUS, 32'h5, 32'h1F);
      write_strobe(t + 64, REG_STATUS, 32'h1F, 4'h0);
      read_expect(t + 70, REG_STATUS, 32'h5, 32'h1F);
      write(t + 76, REG_STATUS, 32'h4);
      read_expect(t + 82, REG_STATUS, 32'h1, 32'h1F);
      write(t + 88, REG_STATUS, 32'h1);
      i = add_op(OP_IRQ_LEVEL, t + 94, 0, 32'h0, 0);
      read_expect(t + 96, REG_CORRECTED_ONES, 32'(f_ones[1]), 32'hFFFF);
      read_expect(t + 102, REG_CORRECTED_ZEROS, 32'(f_zeros[1]), 32'hFFFF);
      read_expect(t + 108, REG_UNCORRECTABLE, 32'(f_unc[1]), 32'hFFFF);
      read_expect(t + 114, REG_FRAMES_DELIVERED, 32'h1, 32'hFFFF);
      read_expect(t + 120, REG_FRAMES_LOST, 32'h1, 32'hFFFF);

      // frame 2: a write of 1 and a count read in the event's own cycle
      i = add_op(OP_SAME_CYCLE, out_last(2) - 200, REG_STATUS, 32'h1, F_WRITE | F_READ);
      op_frame[i] = 2;
      op_offset[i] = 0;
      op_raddr[i] = REG_CORRECTED_ONES;
      op_expect[i] = 32'(f_ones[1]);
      op_mask[i] = 32'hFFFF;
      t = out_last(2) + DONE_WINDOW + 20;
      read_expect(t, REG_STATUS, 32'h1, 32'h1F);
      read_expect(t + 6, REG_CORRECTED_ONES, 32'(f_ones[2]), 32'hFFFF);
      write(t + 12, REG_STATUS, 32'h1F);

      // frame 3: a STATUS read in the event's cycle, a write of 1 in the next, a count read after
      i = add_op(OP_SAME_CYCLE, out_last(3) - 200, REG_STATUS, 32'h1, F_READ | F_WRITE | F_WRITE_NEXT);
      op_frame[i] = 3;
      op_offset[i] = 0;
      op_raddr[i] = REG_STATUS;
      op_expect[i] = 32'h0;
      op_mask[i] = 32'h1;
      i = add_op(OP_SAME_CYCLE, out_last(3) - 180, REG_STATUS, '0, F_READ);
      op_frame[i] = 3;
      op_offset[i] = 4;
      op_raddr[i] = REG_CORRECTED_ONES;
      op_expect[i] = 32'(f_ones[3]);
      op_mask[i] = 32'hFFFF;
      t = out_last(3) + DONE_WINDOW + 20;
      read_expect(t, REG_STATUS, 32'h0, 32'h1);
      read_expect(t + 6, REG_FRAMES_DELIVERED, 32'h3, 32'hFFFF);
    endfunction

    // Whole frames around frames cut early. A cut frame takes a tag and, once its first row is
    // complete, a GFEC list bank, but never reaches readout.
    static function void build_cut_frames();
      int f;
      write(20, REG_IRQ_ENABLE, 32'hE);
      // GFEC: a cut in row 1, then two cuts right after row 0, then a cut after one word; the
      // whole frames between them have corrections in every row
      new_frame(GFEC);
      gfec_random_errors(4, 1);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(4, 0);
      f = add_frame(GFEC, BREAK_EARLY, 1500, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(4, 1);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      for (int k = 0; k < 2; k++) begin
        new_frame(GFEC);
        gfec_random_errors(4, 0);
        f = add_frame(GFEC, BREAK_EARLY, ROW_WORDS, 0, 0);
      end
      new_frame(GFEC);
      gfec_random_errors(4, 1);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      new_frame(GFEC);
      f = add_frame(GFEC, BREAK_EARLY, 1, 0, 0);
      // Frame 7 has the tag of frame 5 and follows it closely at the client. Codewords 0 and 1
      // of its row 0 are uncorrectable, reported with its words 16 and 17, soon after frame 5
      // has left.
      new_frame(GFEC);
      gfec_random_errors(4, 0);
      rs_errors(0, 0, 10);
      rs_errors(0, 1, 10);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      if (f_unc[f] == 0 || f_unc[f] == f_unc[f - 2])
        note_error("frames 5 and 7 without distinct uncorrectable counts");
      // Two one-word frames, the second with the tag of frame 7 while frame 7 leaves. Then cuts
      // after 1,019, 1,021 and 1,022 words, around the hand-off of row 0 (1,020 is above).
      new_frame(GFEC);
      f = add_frame(GFEC, BREAK_EARLY, 1, 0, 0);
      new_frame(GFEC);
      f = add_frame(GFEC, BREAK_EARLY, 1, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(4, 0);
      f = add_frame(GFEC, BREAK_DROP, ROW_WORDS - 1, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(4, 0);
      f = add_frame(GFEC, BREAK_EARLY, ROW_WORDS + 1, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(4, 0);
      f = add_frame(GFEC, BREAK_EARLY, ROW_WORDS + 2, 0, 0);
      new_frame(GFEC);
      gfec_random_errors(4, 1);
      f = add_frame(GFEC, BREAK_NONE, 0, 0, 0);
      set_mode(f_start[f] + 2000, EFEC);
      // EFEC: two one-word frames while stage one still works on the last row before them, the
      // second with the tag of that frame; then a one-word frame and a frame cut right after
      // its first row, which has that tag again
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      new_frame(EFEC);
      f = add_frame(EFEC, BREAK_EARLY, 1, 0, 0);
      new_frame(EFEC);
      f = add_frame(EFEC, BREAK_EARLY, 2, 0, 0);
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      new_frame(EFEC);
      f = add_frame(EFEC, BREAK_EARLY, 1, 0, 0);
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_EARLY, ROW_WORDS, 0, 0);
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      // A one-word frame, then a frame with the tag of the one before it and little work in
      // row 3, so its stage-one counts are ready while that frame still leaves
      new_frame(EFEC);
      f = add_frame(EFEC, BREAK_EARLY, 1, 0, 0);
      new_frame(EFEC);
      for (int row = 0; row < 3; row++) begin
        for (int k = 0; k < 6; k++)
          if (!lane_used[row][4 * k + row])
            lane_errors(row, 4 * k + row, 1 + codec::random_below(3), 0, ROW_WORDS - 1);
        for (int k = 0; k < 2; k++)
          if (!lane_four_errors(row, 31 - row - 3 * k, 0, 955))
            note_error("no four-error lane pattern found");
      end
      lane_errors(3, 7, 1, 200, 300);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      if (f_ones[f] == f_ones[f - 2] || f_unc[f] == f_unc[f - 2])
        note_error("frames around the one-word frame without distinct counts");
      // A frame with that tag again, cut after two words while the light frame leaves, and
      // cuts after 1,019 and 1,021 words
      new_frame(EFEC);
      efec_random_errors(0);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      new_frame(EFEC);
      f = add_frame(EFEC, BREAK_EARLY, 2, 0, 0);
      if (f_start[f] <= out_first(f - 2) || f_start[f] >= out_last(f - 2) - 100)
        note_error("two-word frame not inside the readout of the light frame");
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_EARLY, ROW_WORDS - 1, 0, 0);
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_EARLY, ROW_WORDS + 1, 0, 0);
      new_frame(EFEC);
      efec_random_errors(1);
      f = add_frame(EFEC, BREAK_NONE, 0, 0, 0);
      for (int i = 0; i < frame_count; i++)
        if (f_break[i] == BREAK_NONE)
          frame_checks(i);
    endfunction

    static function bit build(input string name, input int seed);
      codec::random_seed(seed);
      clear();
      test_name = name;
      case (name)
        "gfec_random": build_gfec_random();
        "efec_random": build_efec_random();
        "gfec_burst": build_gfec_burst();
        "gfec_row_sweep": build_gfec_row_sweep(seed);
        "efec_lanes": build_efec_lanes();
        "efec_clean": build_efec_clean();
        "efec_weight4": build_efec_weight4();
        "workload": build_workload();
        "mode_changes": build_mode_changes();
        "broken_frames": build_broken_frames();
        "resets": build_resets();
        "axi": build_axi();
        "cut_frames": build_cut_frames();
        default: return 0;
      endcase
      resolve();
      for (int f = 0; f < frame_count; f++)
        frame_summary(f);
      return 1;
    endfunction

  endclass

endpackage
