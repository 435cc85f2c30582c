// GFEC path unit testbench: rs_syndrome, rs_solver, LOCATORS rs_locators and rs_corrector
// around a behavioural list RAM, fed with RS-encoded frames and read back on the schedule of
// LATENCY_GFEC.
`timescale 1ns / 1ps

module fecrx_rs_unit_tb;

  import fecrx_pkg::*;

  parameter int LOCATORS = 6;
  // readout request cycle of a word minus its frame bus cycle
  parameter int READOUT_OFFSET = LATENCY_GFEC - 10;

  localparam int FRAMES = 10;
  localparam int FRAME_BYTES = 4 * FRAME_WORDS;
  localparam int START = 20;
  localparam int CHECK_DELAY = BUFFER_READ_LATENCY + CORRECTION_LATENCY;

  // frame plan
  localparam int EFEC_FRAME = 6;
  localparam int CUT_FRAME = 7;
  localparam int CUT_WORDS = 2600;

  logic clock;
  logic reset_n;

  initial begin
    clock = 1'b0;
    forever #6 clock = !clock;
  end

  // frame bus
  logic        fb_valid;
  logic [31:0] fb_data;
  logic [1:0]  fb_row;
  logic [9:0]  fb_col;
  logic        fb_mode;
  logic        fb_tag;
  logic        frame_abort;
  logic        abort_tag;
  logic [11:0] abort_word;

  // readout request view
  logic        rq_valid;
  logic [1:0]  rq_row;
  logic [9:0]  rq_col;
  logic        rq_mode;
  logic        rq_tag;

  logic [31:0] fix_mask;
  logic        uncorrectable_pulse;
  logic        uncorrectable_tag;

  logic         handoff_valid;
  logic [1:0]   handoff_bank;
  logic         handoff_tag;
  logic [1:0]   handoff_row;
  logic [127:0] handoff_syndromes;
  logic [3:0]   handoff_codeword;

  logic [LOCATORS-1:0] locator_ready;
  logic [LOCATORS-1:0] dispatch_valid;
  logic [71:0]         dispatch_locator;
  logic [63:0]         dispatch_evaluator;
  logic [4:0]          dispatch_length;
  logic [3:0]          dispatch_codeword;
  logic [1:0]          dispatch_bank;
  logic                dispatch_tag;
  logic [1:0]          dispatch_row;

  logic [LOCATORS-1:0]       list_write_request;
  logic [LOCATORS-1:0][7:0]  list_write_address;
  logic [LOCATORS-1:0][31:0] list_write_data;
  logic [LOCATORS-1:0]       list_write_status;
  logic [LOCATORS-1:0]       list_write_grant;

  logic        wr_enable;
  logic [7:0]  wr_address;
  logic [31:0] wr_data;
  logic        rda_enable;
  logic [7:0]  rda_address;
  logic [31:0] rda_data;
  logic        rdb_enable;
  logic [7:0]  rdb_address;
  logic [31:0] rdb_data;

  fecrx_rs_syndrome u_syndrome (
    .clock             (clock),
    .reset_n           (reset_n),
    .fb_valid          (fb_valid),
    .fb_data           (fb_data),
    .fb_row            (fb_row),
    .fb_col            (fb_col),
    .fb_mode           (fb_mode),
    .fb_tag            (fb_tag),
    .frame_abort       (frame_abort),
    .abort_tag         (abort_tag),
    .abort_word        (abort_word),
    .handoff_valid     (handoff_valid),
    .handoff_bank      (handoff_bank),
    .handoff_tag       (handoff_tag),
    .handoff_row       (handoff_row),
    .handoff_syndromes (handoff_syndromes),
    .handoff_codeword  (handoff_codeword)
  );

  fecrx_rs_solver #(
    .LOCATORS (LOCATORS)
  ) u_solver (
    .clock              (clock),
    .reset_n            (reset_n),
    .handoff_valid      (handoff_valid),
    .handoff_bank       (handoff_bank),
    .handoff_tag        (handoff_tag),
    .handoff_row        (handoff_row),
    .handoff_syndromes  (handoff_syndromes),
    .handoff_codeword   (handoff_codeword),
    .frame_abort        (frame_abort),
    .abort_tag          (abort_tag),
    .abort_word         (abort_word),
    .locator_ready      (locator_ready),
    .dispatch_valid     (dispatch_valid),
    .dispatch_locator   (dispatch_locator),
    .dispatch_evaluator (dispatch_evaluator),
    .dispatch_length    (dispatch_length),
    .dispatch_codeword  (dispatch_codeword),
    .dispatch_bank      (dispatch_bank),
    .dispatch_tag       (dispatch_tag),
    .dispatch_row       (dispatch_row)
  );

  for (genvar l = 0; l < LOCATORS; l++) begin : g_locator
    fecrx_rs_locator u_locator (
      .clock              (clock),
      .reset_n            (reset_n),
      .dispatch_valid     (dispatch_valid[l]),
      .dispatch_locator   (dispatch_locator),
      .dispatch_evaluator (dispatch_evaluator),
      .dispatch_length    (dispatch_length),
      .dispatch_codeword  (dispatch_codeword),
      .dispatch_bank      (dispatch_bank),
      .dispatch_tag       (dispatch_tag),
      .dispatch_row       (dispatch_row),
      .ready              (locator_ready[l]),
      .frame_abort        (frame_abort),
      .abort_tag          (abort_tag),
      .abort_word         (abort_word),
      .list_write_request (list_write_request[l]),
      .list_write_address (list_write_address[l]),
      .list_write_data    (list_write_data[l]),
      .list_write_status  (list_write_status[l]),
      .list_write_grant   (list_write_grant[l])
    );
  end

  fecrx_rs_corrector #(
    .LOCATORS (LOCATORS)
  ) u_corrector (
    .clock               (clock),
    .reset_n             (reset_n),
    .handoff_valid       (handoff_valid),
    .handoff_bank        (handoff_bank),
    .handoff_tag         (handoff_tag),
    .handoff_row         (handoff_row),
    .frame_abort         (frame_abort),
    .abort_tag           (abort_tag),
    .abort_word          (abort_word),
    .rq_valid            (rq_valid),
    .rq_row              (rq_row),
    .rq_col              (rq_col),
    .rq_mode             (rq_mode),
    .rq_tag              (rq_tag),
    .fix_mask            (fix_mask),
    .uncorrectable_pulse (uncorrectable_pulse),
    .uncorrectable_tag   (uncorrectable_tag),
    .list_write_request  (list_write_request),
    .list_write_address  (list_write_address),
    .list_write_data     (list_write_data),
    .list_write_status   (list_write_status),
    .list_write_grant    (list_write_grant),
    .wr_enable           (wr_enable),
    .wr_address          (wr_address),
    .wr_data             (wr_data),
    .rda_enable          (rda_enable),
    .rda_address         (rda_address),
    .rda_data            (rda_data),
    .rdb_enable          (rdb_enable),
    .rdb_address         (rdb_address),
    .rdb_data            (rdb_data)
  );

  // behavioural list RAM, 256 x 32, data two cycles after the request
  logic [31:0] list_memory [256];
  logic [31:0] rda_stage;
  logic [31:0] rdb_stage;

  always @(posedge clock) begin
    if (wr_enable) begin
      list_memory[wr_address] <= wr_data;
    end
    rda_stage <= rda_enable ? list_memory[rda_address] : 32'hxxxx_xxxx;
    rdb_stage <= rdb_enable ? list_memory[rdb_address] : 32'hxxxx_xxxx;
    rda_data <= rda_stage;
    rdb_data <= rdb_stage;
  end

  // bench's own GF(2^8) tables, independent of the RTL package
  int gf_exp [512];
  int gf_log [256];
  int generator [17];

  function automatic int gf_mul(input int a, input int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  task automatic build_field();
    int value;
    value = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = value;
      gf_exp[i + 255] = value;
      gf_log[value] = i;
      value = value << 1;
      if (value & 256) begin
        value = value ^ 'h11d;
      end
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    // g(x) = prod (x + alpha^i), i = 0..15
    for (int j = 0; j < 17; j++) begin
      generator[j] = 0;
    end
    generator[0] = 1;
    for (int i = 0; i < 16; i++) begin
      for (int j = 16; j >= 0; j--) begin
        generator[j] = gf_mul(generator[j], gf_exp[i]) ^ ((j > 0) ? generator[j - 1] : 0);
      end
    end
  endtask

  // xorshift32 random source, seeded from +seed=N
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // loop bounds kept out of constants so that Verilator does not unroll the bench loops
  int frame_limit = FRAMES;
  int row_limit = 4;
  int codeword_limit = 16;

  // row byte of codeword q at degree d
  function automatic int byte_index(input int row, input int q, input int d);
    return row * 4 * ROW_WORDS + 16 * (254 - d) + q;
  endfunction

  byte unsigned sent [FRAMES][FRAME_BYTES];
  byte unsigned received [FRAMES][FRAME_BYTES];
  byte unsigned delivered [FRAMES][FRAME_BYTES];
  int error_count [FRAMES][4][16];
  int pulse_count [FRAMES][4][16];
  int frame_mode [FRAMES];
  int frame_words [FRAMES];

  task automatic encode_row(input int f, input int row);
    int parity [16];
    int feedback;
    for (int q = 0; q < codeword_limit; q++) begin
      for (int j = 0; j < 16; j++) begin
        parity[j] = 0;
      end
      for (int d = 254; d >= 16; d--) begin
        int message;
        message = random_below(256);
        sent[f][byte_index(row, q, d)] = byte'(message);
        feedback = message ^ parity[15];
        for (int j = 15; j > 0; j--) begin
          parity[j] = parity[j - 1] ^ gf_mul(generator[j], feedback);
        end
        parity[0] = gf_mul(generator[0], feedback);
      end
      for (int d = 15; d >= 0; d--) begin
        sent[f][byte_index(row, q, d)] = byte'(parity[d]);
      end
    end
  endtask

  task automatic add_random_errors(input int f, input int row);
    for (int q = 0; q < codeword_limit; q++) begin
      int count;
      int pick;
      pick = random_below(100);
      if (pick < 15) begin
        count = 0;
      end else if (pick < 85) begin
        count = 1 + random_below(8);
      end else begin
        count = 9 + random_below(6);
      end
      for (int e = 0; e < count; e++) begin
        int d;
        int index;
        do begin
          d = random_below(255);
          index = byte_index(row, q, d);
        end while (received[f][index] != sent[f][index]);
        received[f][index] = received[f][index] ^ byte'(1 + random_below(255));
      end
    end
  endtask

  // every byte of words first..first+31 of a row wrong: eight errors in each codeword
  task automatic add_burst(input int f, input int row, input int first_word);
    for (int b = 4 * first_word; b < 4 * (first_word + 32); b++) begin
      received[f][row * 4 * ROW_WORDS + b] = sent[f][row * 4 * ROW_WORDS + b] ^ byte'(1 + random_below(255));
    end
  endtask

  task automatic plan_frames();
    for (int f = 0; f < frame_limit; f++) begin
      frame_mode[f] = (f == EFEC_FRAME) ? 1 : 0;
      frame_words[f] = (f == CUT_FRAME) ? CUT_WORDS : FRAME_WORDS;
      for (int row = 0; row < row_limit; row++) begin
        encode_row(f, row);
      end
      for (int i = 0; i < FRAME_BYTES; i++) begin
        received[f][i] = sent[f][i];
        delivered[f][i] = 8'hxx;
      end
    end
    // random errors up to 14 a codeword in frames 0, 5, 8 and 9 and the EFEC frame
    for (int f = 0; f < frame_limit; f++) begin
      if (f == 0 || f == 5 || f >= 8 || f == EFEC_FRAME || f == CUT_FRAME) begin
        for (int row = 0; row < row_limit; row++) begin
          add_random_errors(f, row);
        end
      end
    end
    // worst-case bursts in two consecutive rows: mid-row, across a row change, across frames
    add_burst(1, 0, 400);
    add_burst(1, 1, 400);
    add_burst(2, 1, 988);
    add_burst(2, 2, 0);
    add_burst(3, 3, 988);
    add_burst(4, 0, 0);
    add_burst(4, 2, 500);
    add_burst(4, 3, 988);
    for (int f = 0; f < frame_limit; f++) begin
      for (int row = 0; row < row_limit; row++) begin
        for (int q = 0; q < codeword_limit; q++) begin
          error_count[f][row][q] = 0;
          pulse_count[f][row][q] = 0;
          for (int d = 0; d < 255; d++) begin
            if (received[f][byte_index(row, q, d)] != sent[f][byte_index(row, q, d)]) begin
              error_count[f][row][q]++;
            end
          end
        end
      end
    end
  endtask

  // global word schedule: frames back to back, the cut frame followed at once by the next
  int schedule_frame [FRAMES * FRAME_WORDS];
  int schedule_word [FRAMES * FRAME_WORDS];
  int schedule_length;
  int cut_cycle;

  task automatic build_schedule();
    schedule_length = 0;
    for (int f = 0; f < frame_limit; f++) begin
      for (int w = 0; w < frame_words[f]; w++) begin
        schedule_frame[schedule_length] = f;
        schedule_word[schedule_length] = w;
        schedule_length++;
      end
      if (f == CUT_FRAME) begin
        cut_cycle = START + schedule_length;
      end
    end
  endtask

  function automatic logic [31:0] received_word(input int f, input int w);
    return {received[f][4 * w], received[f][4 * w + 1], received[f][4 * w + 2], received[f][4 * w + 3]};
  endfunction

  // list timing margin: last status write of a bank against the readout of its row
  int bank_last_status [3];
  int bank_of_row [2][4];
  int minimum_margin;
  int errors_found;
  int cycle;

  always @(posedge clock) begin
    if (reset_n) begin
      if (wr_enable && ((int'(wr_address) % 85) % 5) == 0) begin
        bank_last_status[int'(wr_address) / 85] = cycle;
      end
      if (handoff_valid) begin
        bank_of_row[handoff_tag][handoff_row] = int'(handoff_bank);
      end
      if (rq_valid && !rq_mode && rq_col == 10'd0) begin
        int margin;
        margin = cycle - bank_last_status[bank_of_row[rq_tag][rq_row]];
        if (margin < minimum_margin) begin
          minimum_margin = margin;
        end
      end
      if (wr_enable && rda_enable) begin
        $display("ERROR cycle %0d: list port A read and write in one cycle", cycle);
        errors_found++;
      end
    end
  end

  // stimulus and checks, one cycle at a time
  initial begin
    int seed;
    int n;
    int total_cycles;
    int corrected_codewords;
    int uncorrectable_codewords;
    int miscorrected_codewords;
    int clean_codewords;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1234_5677;
    build_field();
    plan_frames();
    build_schedule();

    errors_found = 0;
    minimum_margin = 1 << 30;
    for (int b = 0; b < 3; b++) begin
      bank_last_status[b] = 0;
    end
    fb_valid = 1'b0;
    fb_data = '0;
    fb_row = '0;
    fb_col = '0;
    fb_mode = 1'b0;
    fb_tag = 1'b0;
    frame_abort = 1'b0;
    abort_tag = 1'b0;
    abort_word = '0;
    rq_valid = 1'b0;
    rq_row = '0;
    rq_col = '0;
    rq_mode = 1'b0;
    rq_tag = 1'b0;
    reset_n = 1'b0;
    cycle = 0;
    total_cycles = START + schedule_length + READOUT_OFFSET + CHECK_DELAY + 20;

    while (cycle < total_cycles) begin
      @(negedge clock);
      if (cycle == 5) begin
        reset_n = 1'b1;
      end

      // frame bus
      n = cycle - START;
      fb_valid = 1'b0;
      if (n >= 0 && n < schedule_length) begin
        int f;
        int w;
        f = schedule_frame[n];
        w = schedule_word[n];
        fb_valid = 1'b1;
        fb_data = received_word(f, w);
        fb_row = 2'(w / ROW_WORDS);
        fb_col = 10'(w % ROW_WORDS);
        fb_mode = 1'(frame_mode[f]);
        fb_tag = 1'(f % 2);
      end
      frame_abort = (cycle == cut_cycle);
      abort_tag = 1'(CUT_FRAME % 2);
      abort_word = 12'(CUT_WORDS);

      // readout requests; the cut frame's readout stops 4 cycles after its cut
      n = cycle - START - READOUT_OFFSET;
      rq_valid = 1'b0;
      if (n >= 0 && n < schedule_length) begin
        int f;
        int w;
        f = schedule_frame[n];
        w = schedule_word[n];
        if (f != CUT_FRAME || cycle < cut_cycle + 4) begin
          rq_valid = 1'b1;
          rq_row = 2'(w / ROW_WORDS);
          rq_col = 10'(w % ROW_WORDS);
          rq_mode = 1'(frame_mode[f]);
          rq_tag = 1'(f % 2);
        end
      end

      // fix mask and pulses of the word requested CHECK_DELAY cycles ago
      n = cycle - START - READOUT_OFFSET - CHECK_DELAY;
      if (n >= 0 && n < schedule_length) begin
        int f;
        int w;
        int col;
        int row;
        logic [31:0] word;
        f = schedule_frame[n];
        w = schedule_word[n];
        row = w / ROW_WORDS;
        col = w % ROW_WORDS;
        if (f != CUT_FRAME) begin
          word = received_word(f, w) ^ fix_mask;
          for (int lane = 0; lane < 4; lane++) begin
            delivered[f][4 * w + lane] = word[8 * (3 - lane) +: 8];
          end
          if (frame_mode[f] == 1 && fix_mask != 32'd0) begin
            $display("ERROR frame %0d word %0d: fix mask %h on an EFEC word", f, w, fix_mask);
            errors_found++;
          end
          if (uncorrectable_pulse) begin
            if (col < 16 || col > 31 || frame_mode[f] == 1 || uncorrectable_tag != 1'(f % 2)) begin
              $display("ERROR frame %0d word %0d: unexpected uncorrectable pulse", f, w);
              errors_found++;
            end else begin
              pulse_count[f][row][col - 16]++;
            end
          end
        end
      end else if (uncorrectable_pulse) begin
        $display("ERROR cycle %0d: uncorrectable pulse outside readout", cycle);
        errors_found++;
      end
      cycle++;
    end

    // per codeword verdicts
    corrected_codewords = 0;
    uncorrectable_codewords = 0;
    miscorrected_codewords = 0;
    clean_codewords = 0;
    for (int f = 0; f < frame_limit; f++) begin
      if (frame_mode[f] == 1 || f == CUT_FRAME) begin
        continue;
      end
      for (int row = 0; row < row_limit; row++) begin
        for (int q = 0; q < codeword_limit; q++) begin
          int wrong;
          int changed;
          int distance;
          int syndrome_nonzero;
          wrong = 0;
          changed = 0;
          for (int d = 0; d < 255; d++) begin
            int index;
            index = byte_index(row, q, d);
            if (delivered[f][index] != sent[f][index]) begin
              wrong++;
            end
            if (delivered[f][index] != received[f][index]) begin
              changed++;
            end
          end
          if (error_count[f][row][q] <= 8) begin
            if (wrong != 0 || pulse_count[f][row][q] != 0) begin
              $display("ERROR frame %0d row %0d codeword %0d: %0d errors, %0d bytes wrong after correction, %0d pulses",
                       f, row, q, error_count[f][row][q], wrong, pulse_count[f][row][q]);
              errors_found++;
            end
            if (error_count[f][row][q] == 0) begin
              clean_codewords++;
            end else begin
              corrected_codewords++;
            end
          end else if (changed == 0) begin
            if (pulse_count[f][row][q] != 1) begin
              $display("ERROR frame %0d row %0d codeword %0d: %0d errors left unchanged with %0d pulses",
                       f, row, q, error_count[f][row][q], pulse_count[f][row][q]);
              errors_found++;
            end
            uncorrectable_codewords++;
          end else begin
            // decoded to another codeword: must be a codeword within distance 8, without a pulse
            distance = changed;
            syndrome_nonzero = 0;
            for (int i = 0; i < 16; i++) begin
              int s;
              s = 0;
              for (int d = 254; d >= 0; d--) begin
                s = gf_mul(s, gf_exp[i]) ^ int'(delivered[f][byte_index(row, q, d)]);
              end
              if (s != 0) begin
                syndrome_nonzero = 1;
              end
            end
            if (syndrome_nonzero != 0 || distance > 8 || pulse_count[f][row][q] != 0) begin
              $display("ERROR frame %0d row %0d codeword %0d: %0d errors, %0d bytes changed, not a codeword within 8",
                       f, row, q, error_count[f][row][q], changed);
              errors_found++;
            end
            miscorrected_codewords++;
          end
        end
      end
    end

    $display("LOCATORS %0d seed %0d: %0d clean, %0d corrected, %0d uncorrectable, %0d decoded to another codeword",
             LOCATORS, seed, clean_codewords, corrected_codewords, uncorrectable_codewords, miscorrected_codewords);
    $display("smallest margin from last status write to row readout: %0d cycles", minimum_margin);
    if (errors_found == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors_found);
    end
    $finish;
  end

endmodule
