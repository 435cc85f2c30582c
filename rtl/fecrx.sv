// Qujing-FECRX, G.709 OTU1 FEC receiver: RS GFEC or two-stage BCH EFEC, selected per frame.
// Line words go through ingress to the frame bus, are stored in the frame buffer and decoded
// while they wait, and leave through egress a fixed number of cycles later.
module fecrx #(
  parameter int LOCATORS = 6,
  parameter int SPARE_GROUPS = 268
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        line_valid,
  input  logic        line_frame_start,
  input  logic [31:0] line_data,

  output logic        client_valid,
  output logic        client_frame_start,
  output logic [31:0] client_data,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Spare groups on axi_clk, for changes in the register block
  localparam int AXI_SPARE_GROUPS = 10;

  // Chains are stitched after placement
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // Resets. Flops read by the other clock domain use the synchronously asserted copies.
  logic core_reset_n;
  logic core_sync_reset_n;
  logic axi_reset_n;
  logic axi_sync_reset_n;

  fecrx_reset_sync u_core_reset (
    .clock          (core_clk),
    .reset_n        (core_rst_n),
    .scan_mode      (scan_mode),
    .synced_reset_n (core_reset_n)
  );

  fecrx_reset_sync #(.SYNCHRONOUS_ASSERT(1'b1)) u_core_sync_reset (
    .clock          (core_clk),
    .reset_n        (core_rst_n),
    .scan_mode      (scan_mode),
    .synced_reset_n (core_sync_reset_n)
  );

  fecrx_reset_sync u_axi_reset (
    .clock          (axi_clk),
    .reset_n        (axi_rst_n),
    .scan_mode      (scan_mode),
    .synced_reset_n (axi_reset_n)
  );

  // CONTROL.MODE clears from this copy, which the core samples, so it changes at axi_clk edges
  // only. It is axi_reset_n taken at each edge: axi_reset_n asserts at once and stays low until two
  // edges have seen the release, so even an AXI reset pulse that no edge sees reaches MODE at the
  // next edge. A synchronizer of its own on axi_rst_n would have a first stage equal to
  // u_axi_reset's, which synthesis merges, leaving one first stage that feeds two second stages.
  logic axi_reset_taken_n;

  always_ff @(posedge axi_clk) begin
    axi_reset_taken_n <= axi_reset_n;
  end

  assign axi_sync_reset_n = scan_mode ? axi_rst_n : axi_reset_taken_n;

  // Frame bus
  logic        mode;
  logic        fb_valid;
  logic [31:0] fb_data;
  logic [1:0]  fb_row;
  logic [9:0]  fb_col;
  logic [11:0] fb_word;
  logic        fb_first;
  logic        fb_last;
  logic        fb_mode;
  logic        fb_tag;
  logic [12:0] fb_address;
  logic        frame_abort;
  logic        decoder_abort;
  logic        abort_tag;
  logic [11:0] abort_word;
  logic [1:0]  lost_events;
  logic [1:0]  dropped_events;

  fecrx_ingress u_ingress (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .sync_reset_n     (core_sync_reset_n),
    .line_valid       (line_valid),
    .line_frame_start (line_frame_start),
    .line_data        (line_data),
    .mode             (mode),
    .fb_valid         (fb_valid),
    .fb_data          (fb_data),
    .fb_row           (fb_row),
    .fb_col           (fb_col),
    .fb_word          (fb_word),
    .fb_first         (fb_first),
    .fb_last          (fb_last),
    .fb_mode          (fb_mode),
    .fb_tag           (fb_tag),
    .fb_address       (fb_address),
    .frame_abort      (frame_abort),
    .decoder_abort    (decoder_abort),
    .abort_tag        (abort_tag),
    .abort_word       (abort_word),
    .lost_events      (lost_events),
    .dropped_events   (dropped_events)
  );

  // Frame buffer
  logic        rd_request;
  logic [12:0] rd_address;
  logic [3:0]  rd_macro;
  logic [8:0]  rd_row;
  logic [31:0] rd_data;
  logic        wb_valid;
  logic [12:0] wb_address;
  logic [31:0] wb_flip;
  logic        wb_ready;
  logic        wb_old_valid;
  logic [31:0] wb_old_data;
  logic [31:0] wb_old_flip;

  fecrx_frame_buffer u_frame_buffer (
    .clock        (core_clk),
    .reset_n      (core_reset_n),
    .fb_data      (fb_data),
    .fb_address   (fb_address),
    .rd_request   (rd_request),
    .rd_address   (rd_address),
    .rd_macro     (rd_macro),
    .rd_row       (rd_row),
    .rd_data      (rd_data),
    .wb_valid     (wb_valid),
    .wb_address   (wb_address),
    .wb_flip      (wb_flip),
    .wb_ready     (wb_ready),
    .wb_old_valid (wb_old_valid),
    .wb_old_data  (wb_old_data),
    .wb_old_flip  (wb_old_flip)
  );

  // List RAM
  logic        gfec_wr_enable;
  logic [7:0]  gfec_wr_address;
  logic [31:0] gfec_wr_data;
  logic        gfec_rda_enable;
  logic [7:0]  gfec_rda_address;
  logic [31:0] gfec_rda_data;
  logic        gfec_rdb_enable;
  logic [7:0]  gfec_rdb_address;
  logic [31:0] gfec_rdb_data;
  logic        efec_wr_enable;
  logic [7:0]  efec_wr_address;
  logic [31:0] efec_wr_data;
  logic [31:0] efec_rda_data;
  logic        efec_rdb_enable;
  logic [7:0]  efec_rdb_address;
  logic [31:0] efec_rdb_data;
  logic [31:0] unused_efec_rda_data;

  assign unused_efec_rda_data = efec_rda_data;

  fecrx_list_ram u_list_ram (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .gfec_wr_enable   (gfec_wr_enable),
    .gfec_wr_address  (gfec_wr_address),
    .gfec_wr_data     (gfec_wr_data),
    .gfec_rda_enable  (gfec_rda_enable),
    .gfec_rda_address (gfec_rda_address),
    .gfec_rda_data    (gfec_rda_data),
    .gfec_rdb_enable  (gfec_rdb_enable),
    .gfec_rdb_address (gfec_rdb_address),
    .gfec_rdb_data    (gfec_rdb_data),
    .efec_wr_enable   (efec_wr_enable),
    .efec_wr_address  (efec_wr_address),
    .efec_wr_data     (efec_wr_data),
    .efec_rda_enable  (1'b0),
    .efec_rda_address (8'd0),
    .efec_rda_data    (efec_rda_data),
    .efec_rdb_enable  (efec_rdb_enable),
    .efec_rdb_address (efec_rdb_address),
    .efec_rdb_data    (efec_rdb_data)
  );

  // Readout
  logic        rq_valid;
  logic [1:0]  rq_row;
  logic [9:0]  rq_col;
  logic [11:0] rq_word;
  logic        rq_first;
  logic        rq_last;
  logic        rq_mode;
  logic        rq_tag;
  logic        ro_valid;
  logic [31:0] ro_data;
  logic [1:0]  ro_row;
  logic [9:0]  ro_col;
  logic [11:0] ro_word;
  logic        ro_first;
  logic        ro_last;
  logic        ro_mode;
  logic        ro_tag;
  logic [31:0] rs_fix_mask;
  logic [31:0] s2_fix_mask;
  logic        rs_uncorrectable_pulse;
  logic        rs_uncorrectable_tag;
  logic        s2_uncorrectable_pulse;
  logic        s2_uncorrectable_tag;
  (* keep *)
  logic        s2_uncorrectable_event;
  logic        s1_count_valid;
  logic        s1_count_tag;
  logic [9:0]  s1_ones;
  logic [9:0]  s1_zeros;
  logic [7:0]  s1_uncorrectable;
  logic [1:0]  frame_done_events;
  logic [15:0] done_ones;
  logic [15:0] done_zeros;
  logic [15:0] done_uncorrectable;
  logic        done_uncorrectable_flag;
  logic [1:0]  s2_events;
  logic        events_active;
  logic        unused_readout;

  // The correctors work from the request view and the egress keeps the data view
  assign unused_readout = ^{ro_valid, ro_data, ro_row, ro_col, ro_word, ro_first, ro_last, ro_mode, ro_tag, fb_word[0]};

  fecrx_egress u_egress (
    .clock                   (core_clk),
    .reset_n                 (core_reset_n),
    .sync_reset_n            (core_sync_reset_n),
    .fb_valid                (fb_valid),
    .fb_first                (fb_first),
    .fb_last                 (fb_last),
    .fb_mode                 (fb_mode),
    .fb_tag                  (fb_tag),
    .fb_address              (fb_address),
    .frame_abort             (frame_abort),
    .abort_tag               (abort_tag),
    .rd_request              (rd_request),
    .rd_address              (rd_address),
    .rd_macro                (rd_macro),
    .rd_row                  (rd_row),
    .rd_data                 (rd_data),
    .rq_valid                (rq_valid),
    .rq_row                  (rq_row),
    .rq_col                  (rq_col),
    .rq_word                 (rq_word),
    .rq_first                (rq_first),
    .rq_last                 (rq_last),
    .rq_mode                 (rq_mode),
    .rq_tag                  (rq_tag),
    .ro_valid                (ro_valid),
    .ro_data                 (ro_data),
    .ro_row                  (ro_row),
    .ro_col                  (ro_col),
    .ro_word                 (ro_word),
    .ro_first                (ro_first),
    .ro_last                 (ro_last),
    .ro_mode                 (ro_mode),
    .ro_tag                  (ro_tag),
    .rs_fix_mask             (rs_fix_mask),
    .s2_fix_mask             (s2_fix_mask),
    .rs_uncorrectable_pulse  (rs_uncorrectable_pulse),
    .rs_uncorrectable_tag    (rs_uncorrectable_tag),
    .s2_uncorrectable_pulse  (s2_uncorrectable_pulse),
    .s2_uncorrectable_tag    (s2_uncorrectable_tag),
    .s2_uncorrectable_event  (s2_uncorrectable_event),
    .s1_count_valid          (s1_count_valid),
    .s1_count_tag            (s1_count_tag),
    .s1_ones                 (s1_ones),
    .s1_zeros                (s1_zeros),
    .s1_uncorrectable        (s1_uncorrectable),
    .client_valid            (client_valid),
    .client_frame_start      (client_frame_start),
    .client_data             (client_data),
    .frame_done_events       (frame_done_events),
    .done_ones               (done_ones),
    .done_zeros              (done_zeros),
    .done_uncorrectable      (done_uncorrectable),
    .done_uncorrectable_flag (done_uncorrectable_flag),
    .s2_events               (s2_events),
    .events_active           (events_active)
  );

  // Registers
  fecrx_regs u_regs (
    .clock                   (axi_clk),
    .reset_n                 (axi_reset_n),
    .sync_reset_n            (axi_sync_reset_n),
    .s_axi_awaddr            (s_axi_awaddr),
    .s_axi_awvalid           (s_axi_awvalid),
    .s_axi_awready           (s_axi_awready),
    .s_axi_wdata             (s_axi_wdata),
    .s_axi_wstrb             (s_axi_wstrb),
    .s_axi_wvalid            (s_axi_wvalid),
    .s_axi_wready            (s_axi_wready),
    .s_axi_bresp             (s_axi_bresp),
    .s_axi_bvalid            (s_axi_bvalid),
    .s_axi_bready            (s_axi_bready),
    .s_axi_araddr            (s_axi_araddr),
    .s_axi_arvalid           (s_axi_arvalid),
    .s_axi_arready           (s_axi_arready),
    .s_axi_rdata             (s_axi_rdata),
    .s_axi_rresp             (s_axi_rresp),
    .s_axi_rvalid            (s_axi_rvalid),
    .s_axi_rready            (s_axi_rready),
    .irq                     (irq),
    .mode                    (mode),
    .core_active             (events_active),
    .frame_done_events       (frame_done_events),
    .done_ones               (done_ones),
    .done_zeros              (done_zeros),
    .done_uncorrectable      (done_uncorrectable),
    .done_uncorrectable_flag (done_uncorrectable_flag),
    .lost_events             (lost_events),
    .dropped_events          (dropped_events),
    .s2_events               (s2_events)
  );

  // GFEC: syndromes, shared solver, locators, readout corrector
  logic                      rs_handoff_valid;
  logic [1:0]                rs_handoff_bank;
  logic                      rs_handoff_tag;
  logic [1:0]                rs_handoff_row;
  logic [127:0]              rs_handoff_syndromes;
  logic [3:0]                rs_handoff_codeword;
  logic [LOCATORS-1:0]       locator_ready;
  logic [LOCATORS-1:0]       dispatch_valid;
  logic [71:0]               dispatch_locator;
  logic [63:0]               dispatch_evaluator;
  logic [4:0]                dispatch_length;
  logic [3:0]                dispatch_codeword;
  logic [1:0]                dispatch_bank;
  logic                      dispatch_tag;
  logic [1:0]                dispatch_row;
  logic [LOCATORS-1:0]       list_write_request;
  logic [LOCATORS-1:0][7:0]  list_write_address;
  logic [LOCATORS-1:0][31:0] list_write_data;
  logic [LOCATORS-1:0]       list_write_status;
  logic [LOCATORS-1:0]       list_write_grant;

  fecrx_rs_syndrome u_rs_syndrome (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .fb_valid          (fb_valid),
    .fb_data           (fb_data),
    .fb_row            (fb_row),
    .fb_col            (fb_col),
    .fb_mode           (fb_mode),
    .fb_tag            (fb_tag),
    .frame_abort       (decoder_abort),
    .abort_tag         (abort_tag),
    .abort_word        (abort_word),
    .handoff_valid     (rs_handoff_valid),
    .handoff_bank      (rs_handoff_bank),
    .handoff_tag       (rs_handoff_tag),
    .handoff_row       (rs_handoff_row),
    .handoff_syndromes (rs_handoff_syndromes),
    .handoff_codeword  (rs_handoff_codeword)
  );

  fecrx_rs_solver #(.LOCATORS(LOCATORS)) u_rs_solver (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .handoff_valid      (rs_handoff_valid),
    .handoff_bank       (rs_handoff_bank),
    .handoff_tag        (rs_handoff_tag),
    .handoff_row        (rs_handoff_row),
    .handoff_syndromes  (rs_handoff_syndromes),
    .handoff_codeword   (rs_handoff_codeword),
    .frame_abort        (decoder_abort),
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

  for (genvar k = 0; k < LOCATORS; k++) begin : u_rs_locator
    fecrx_rs_locator locator (
      .clock              (core_clk),
      .reset_n            (core_reset_n),
      .dispatch_valid     (dispatch_valid[k]),
      .dispatch_locator   (dispatch_locator),
      .dispatch_evaluator (dispatch_evaluator),
      .dispatch_length    (dispatch_length),
      .dispatch_codeword  (dispatch_codeword),
      .dispatch_bank      (dispatch_bank),
      .dispatch_tag       (dispatch_tag),
      .dispatch_row       (dispatch_row),
      .ready              (locator_ready[k]),
      .frame_abort        (decoder_abort),
      .abort_tag          (abort_tag),
      .abort_word         (abort_word),
      .list_write_request (list_write_request[k]),
      .list_write_address (list_write_address[k]),
      .list_write_data    (list_write_data[k]),
      .list_write_status  (list_write_status[k]),
      .list_write_grant   (list_write_grant[k])
    );
  end

  fecrx_rs_corrector #(.LOCATORS(LOCATORS)) u_rs_corrector (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .handoff_valid       (rs_handoff_valid),
    .handoff_bank        (rs_handoff_bank),
    .handoff_tag         (rs_handoff_tag),
    .handoff_row         (rs_handoff_row),
    .frame_abort         (decoder_abort),
    .abort_tag           (abort_tag),
    .abort_word          (abort_word),
    .rq_valid            (rq_valid),
    .rq_row              (rq_row),
    .rq_col              (rq_col),
    .rq_mode             (rq_mode),
    .rq_tag              (rq_tag),
    .fix_mask            (rs_fix_mask),
    .uncorrectable_pulse (rs_uncorrectable_pulse),
    .uncorrectable_tag   (rs_uncorrectable_tag),
    .list_write_request  (list_write_request),
    .list_write_address  (list_write_address),
    .list_write_data     (list_write_data),
    .list_write_status   (list_write_status),
    .list_write_grant    (list_write_grant),
    .wr_enable           (gfec_wr_enable),
    .wr_address          (gfec_wr_address),
    .wr_data             (gfec_wr_data),
    .rda_enable          (gfec_rda_enable),
    .rda_address         (gfec_rda_address),
    .rda_data            (gfec_rda_data),
    .rdb_enable          (gfec_rdb_enable),
    .rdb_address         (gfec_rdb_address),
    .rdb_data            (gfec_rdb_data)
  );

  // EFEC stage one: row syndromes, shared solver, row search, write-back
  logic          row_solve_valid;
  logic [9:0]    row_solve_s1;
  logic [9:0]    row_solve_s3;
  logic [9:0]    row_solve_s5;
  logic [7:0]    row_solve_id;
  logic          row_valid;
  logic [1:0]    row_number;
  logic          row_tag;
  logic [12:0]   row_address;
  logic          frame_solve_valid;
  logic [9:0]    frame_solve_s1;
  logic [9:0]    frame_solve_s3;
  logic [9:0]    frame_solve_s5;
  logic [7:0]    frame_solve_id;
  logic          sigma_valid;
  logic [9:0]    sigma1;
  logic [9:0]    sigma2;
  logic [9:0]    sigma3;
  logic [1:0]    sigma_degree;
  logic [7:0]    sigma_id;
  logic          search_live;
  logic [1:0]    search_row;
  logic          search_tag;
  logic [12:0]   search_address;
  logic [31:0]   lane_done;
  logic [31:0]   lane_release;
  logic [95:0]   root_valid;
  logic [959:0]  root_position;
  logic          s1_fix_valid;
  logic [1:0]    s1_fix_row;
  logic [9:0]    s1_fix_col;
  logic [4:0]    s1_fix_bit;
  logic          s1_fix_tag;

  fecrx_bch_row_syndrome u_bch_row_syndrome (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .fb_valid        (fb_valid),
    .fb_data         (fb_data),
    .fb_row          (fb_row),
    .fb_col          (fb_col),
    .fb_mode         (fb_mode),
    .fb_tag          (fb_tag),
    .fb_address      (fb_address),
    .frame_abort     (decoder_abort),
    .abort_tag       (abort_tag),
    .row_solve_valid (row_solve_valid),
    .row_solve_s1    (row_solve_s1),
    .row_solve_s3    (row_solve_s3),
    .row_solve_s5    (row_solve_s5),
    .row_solve_id    (row_solve_id),
    .row_valid       (row_valid),
    .row_number      (row_number),
    .row_tag         (row_tag),
    .row_address     (row_address)
  );

  // Bit 7 of a stage-two request id is always set. It is tied here, since synthesis keeps no
  // register for it and the netlist must match the RTL.
  fecrx_bch_solver u_bch_solver (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .row_solve_valid   (row_solve_valid),
    .row_solve_s1      (row_solve_s1),
    .row_solve_s3      (row_solve_s3),
    .row_solve_s5      (row_solve_s5),
    .row_solve_id      (row_solve_id),
    .frame_solve_valid (frame_solve_valid),
    .frame_solve_s1    (frame_solve_s1),
    .frame_solve_s3    (frame_solve_s3),
    .frame_solve_s5    (frame_solve_s5),
    .frame_solve_id    ({1'b1, frame_solve_id[6:0]}),
    .sigma_valid       (sigma_valid),
    .sigma1            (sigma1),
    .sigma2            (sigma2),
    .sigma3            (sigma3),
    .sigma_degree      (sigma_degree),
    .sigma_id          (sigma_id)
  );

  fecrx_bch_row_search u_bch_row_search (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .row_valid      (row_valid),
    .row_number     (row_number),
    .row_tag        (row_tag),
    .row_address    (row_address),
    .sigma_valid    (sigma_valid),
    .sigma1         (sigma1),
    .sigma2         (sigma2),
    .sigma3         (sigma3),
    .sigma_degree   (sigma_degree),
    .sigma_id       (sigma_id),
    .frame_abort    (decoder_abort),
    .abort_tag      (abort_tag),
    .search_live    (search_live),
    .search_row     (search_row),
    .search_tag     (search_tag),
    .search_address (search_address),
    .lane_done      (lane_done),
    .lane_release   (lane_release),
    .root_valid     (root_valid),
    .root_position  (root_position)
  );

  fecrx_bch_row_corrector u_bch_row_corrector (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .row_valid        (row_valid),
    .frame_abort      (decoder_abort),
    .abort_tag        (abort_tag),
    .search_live      (search_live),
    .search_row       (search_row),
    .search_tag       (search_tag),
    .search_address   (search_address),
    .lane_done        (lane_done),
    .lane_release     (lane_release),
    .root_valid       (root_valid),
    .root_position    (root_position),
    .wb_valid         (wb_valid),
    .wb_address       (wb_address),
    .wb_flip          (wb_flip),
    .wb_ready         (wb_ready),
    .wb_old_valid     (wb_old_valid),
    .wb_old_data      (wb_old_data),
    .wb_old_flip      (wb_old_flip),
    .s1_fix_valid     (s1_fix_valid),
    .s1_fix_row       (s1_fix_row),
    .s1_fix_col       (s1_fix_col),
    .s1_fix_bit       (s1_fix_bit),
    .s1_fix_tag       (s1_fix_tag),
    .s1_count_valid   (s1_count_valid),
    .s1_count_tag     (s1_count_tag),
    .s1_ones          (s1_ones),
    .s1_zeros         (s1_zeros),
    .s1_uncorrectable (s1_uncorrectable)
  );

  // EFEC stage two: frame syndromes, correction syndromes and locators, readout search
  logic                 frame_handoff_valid;
  logic [127:0][29:0]   frame_handoff_syndromes;

  fecrx_bch_frame_syndrome u_bch_frame_syndrome (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .test_enable       (scan_en),
    .fb_valid          (fb_valid),
    .fb_data           (fb_data),
    .fb_row            (fb_row),
    .fb_col            (fb_col),
    .fb_word           (fb_word),
    .fb_first          (fb_first),
    .fb_last           (fb_last),
    .fb_mode           (fb_mode),
    .handoff_valid     (frame_handoff_valid),
    .handoff_syndromes (frame_handoff_syndromes)
  );

  fecrx_bch_frame_update u_bch_frame_update (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .test_enable       (scan_en),
    .fb_valid          (fb_valid),
    .fb_first          (fb_first),
    .fb_last           (fb_last),
    .fb_mode           (fb_mode),
    .fb_tag            (fb_tag),
    .frame_abort       (decoder_abort),
    .abort_tag         (abort_tag),
    .abort_word        (abort_word),
    .s1_fix_valid      (s1_fix_valid),
    .s1_fix_row        (s1_fix_row),
    .s1_fix_col        (s1_fix_col),
    .s1_fix_bit        (s1_fix_bit),
    .s1_fix_tag        (s1_fix_tag),
    .handoff_valid     (frame_handoff_valid),
    .handoff_syndromes (frame_handoff_syndromes),
    .solve_valid       (frame_solve_valid),
    .solve_s1          (frame_solve_s1),
    .solve_s3          (frame_solve_s3),
    .solve_s5          (frame_solve_s5),
    .solve_id          (frame_solve_id),
    .sigma_valid       (sigma_valid),
    .sigma1            (sigma1),
    .sigma2            (sigma2),
    .sigma3            (sigma3),
    .sigma_degree      (sigma_degree),
    .sigma_id          (sigma_id),
    .wr_enable         (efec_wr_enable),
    .wr_address        (efec_wr_address),
    .wr_data           (efec_wr_data)
  );

  fecrx_bch_frame_search u_bch_frame_search (
    .clock                  (core_clk),
    .reset_n                (core_reset_n),
    .rq_valid               (rq_valid),
    .rq_row                 (rq_row),
    .rq_col                 (rq_col),
    .rq_word                (rq_word),
    .rq_first               (rq_first),
    .rq_last                (rq_last),
    .rq_mode                (rq_mode),
    .rq_tag                 (rq_tag),
    .rdb_enable             (efec_rdb_enable),
    .rdb_address            (efec_rdb_address),
    .rdb_data               (efec_rdb_data),
    .fix_mask               (s2_fix_mask),
    .uncorrectable_pulse    (s2_uncorrectable_pulse),
    .uncorrectable_tag      (s2_uncorrectable_tag),
    .s2_uncorrectable_event (s2_uncorrectable_event)
  );

  // Spare cells for metal-only changes
  for (genvar k = 0; k < SPARE_GROUPS; k++) begin : u_spare
    fecrx_spare_group group (
      .clock       (k < AXI_SPARE_GROUPS ? axi_clk : core_clk),
      .reset_n     (k < AXI_SPARE_GROUPS ? axi_reset_n : core_reset_n),
      .scan_enable (scan_en)
    );
  end

endmodule
