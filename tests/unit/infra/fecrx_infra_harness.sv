// Infrastructure units wired as in the top, with the decoder side brought out to the bench
module fecrx_infra_harness (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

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

  // Frame bus and readout bus, watched by the bench
  output logic        fb_valid,
  output logic        fb_first,
  output logic        fb_last,
  output logic        fb_mode,
  output logic        fb_tag,
  output logic [12:0] fb_address,
  output logic        frame_abort,
  output logic        ro_valid,
  output logic [11:0] ro_word,
  output logic        ro_first,
  output logic        ro_last,
  output logic        ro_mode,
  output logic        ro_tag,

  // Decoder side, driven by the bench
  input  logic [31:0] rs_fix_mask,
  input  logic [31:0] s2_fix_mask,
  input  logic        rs_uncorrectable_pulse,
  input  logic        rs_uncorrectable_tag,
  input  logic        s2_uncorrectable_pulse,
  input  logic        s2_uncorrectable_tag,
  input  logic        s2_uncorrectable_event,
  input  logic        s1_count_valid,
  input  logic        s1_count_tag,
  input  logic [9:0]  s1_ones,
  input  logic [9:0]  s1_zeros,
  input  logic [7:0]  s1_uncorrectable,
  input  logic        wb_valid,
  input  logic [12:0] wb_address,
  input  logic [31:0] wb_flip,
  output logic        wb_ready,
  output logic        wb_old_valid,
  output logic [31:0] wb_old_data,
  output logic [31:0] wb_old_flip,

  // List RAM clients
  input  logic        gfec_wr_enable,
  input  logic [7:0]  gfec_wr_address,
  input  logic [31:0] gfec_wr_data,
  input  logic        gfec_rda_enable,
  input  logic [7:0]  gfec_rda_address,
  output logic [31:0] gfec_rda_data,
  input  logic        gfec_rdb_enable,
  input  logic [7:0]  gfec_rdb_address,
  output logic [31:0] gfec_rdb_data,
  input  logic        efec_wr_enable,
  input  logic [7:0]  efec_wr_address,
  input  logic [31:0] efec_wr_data,
  input  logic        efec_rda_enable,
  input  logic [7:0]  efec_rda_address,
  output logic [31:0] efec_rda_data,
  input  logic        efec_rdb_enable,
  input  logic [7:0]  efec_rdb_address,
  output logic [31:0] efec_rdb_data
);

  logic core_reset_n;
  logic core_sync_reset_n;
  logic axi_reset_n;
  logic axi_sync_reset_n;

  fecrx_reset_sync u_core_reset (
    .clock          (core_clk),
    .reset_n        (core_rst_n),
    .scan_mode      (1'b0),
    .synced_reset_n (core_reset_n)
  );

  fecrx_reset_sync #(.SYNCHRONOUS_ASSERT(1'b1)) u_core_sync_reset (
    .clock          (core_clk),
    .reset_n        (core_rst_n),
    .scan_mode      (1'b0),
    .synced_reset_n (core_sync_reset_n)
  );

  fecrx_reset_sync u_axi_reset (
    .clock          (axi_clk),
    .reset_n        (axi_rst_n),
    .scan_mode      (1'b0),
    .synced_reset_n (axi_reset_n)
  );

  // As in fecrx.sv: axi_reset_n taken at each axi_clk edge
  always_ff @(posedge axi_clk) begin
    axi_sync_reset_n <= axi_reset_n;
  end

  logic        mode;
  logic [31:0] fb_data;
  logic [1:0]  fb_row;
  logic [9:0]  fb_col;
  logic [11:0] fb_word;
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
    .decoder_abort    (),
    .abort_tag        (abort_tag),
    .abort_word       (abort_word),
    .lost_events      (lost_events),
    .dropped_events   (dropped_events)
  );

  logic        rd_request;
  logic [12:0] rd_address;
  logic [3:0]  rd_macro;
  logic [8:0]  rd_row;
  logic [31:0] rd_data;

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

  logic        rq_valid;
  logic [1:0]  rq_row;
  logic [9:0]  rq_col;
  logic [11:0] rq_word;
  logic        rq_first;
  logic        rq_last;
  logic        rq_mode;
  logic        rq_tag;
  logic [31:0] ro_data;
  logic [1:0]  ro_row;
  logic [9:0]  ro_col;
  logic [1:0]  frame_done_events;
  logic [15:0] done_ones;
  logic [15:0] done_zeros;
  logic [15:0] done_uncorrectable;
  logic        done_uncorrectable_flag;
  logic [1:0]  s2_events;
  logic        events_active;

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
    .efec_rda_enable  (efec_rda_enable),
    .efec_rda_address (efec_rda_address),
    .efec_rda_data    (efec_rda_data),
    .efec_rdb_enable  (efec_rdb_enable),
    .efec_rdb_address (efec_rdb_address),
    .efec_rdb_data    (efec_rdb_data)
  );

endmodule
