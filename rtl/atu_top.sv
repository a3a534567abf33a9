module atu_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         bus_clk,
  input  logic         bus_rst_n,
  input  logic [3:0]   req_valid,
  output logic [3:0]   req_ready,
  input  logic [383:0] req_hdr,
  output logic [3:0]   rsp_valid,
  input  logic [3:0]   rsp_ready,
  output logic [255:0] rsp_hdr,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [2:0]   m_axi_arid,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [2:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [63:0]  cfg_in_data,
  input  logic         cfg_in_last,
  output logic         cfg_ack_valid,
  input  logic         cfg_ack_ready,
  output logic [15:0]  cfg_ack_data,
  input  logic         bus_in_valid,
  input  logic [511:0] bus_in_data,
  output logic         bus_out_valid,
  output logic [511:0] bus_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic         core_rst_n_sync;
  logic         rst;
  logic [7:0]   bank_rst;
  logic         bus_rst_n_sync;
  logic         bus_rst;

  // ingress, dispatch and merge
  logic [31:0]   offer_target;
  logic [23:0]   offer_seq;
  logic [383:0]  offer_hdr;
  logic [3:0]    offer_taken;
  logic [7:0]    bank_open;
  logic [7:0]    bank_crowded;
  logic [3:0]    commit_valid;
  logic [11:0]   commit_bank;
  logic [3:0]    release_valid;
  logic [11:0]   release_bank;
  logic [3:0]    pull_stop;
  logic [11:0]   backlog;
  logic          all_swept;

  // bank requests
  logic [7:0]   bank_req_valid;
  logic [15:0]  bank_req_source;
  logic [47:0]  bank_req_seq;
  logic [39:0]  bank_req_slot;
  logic [63:0]  bank_req_ctx;
  logic [287:0] bank_req_page;
  logic [95:0]  bank_req_offset;
  logic [31:0]  bank_req_op;
  logic [127:0] bank_req_len;
  logic [159:0] bank_req_tag;
  logic [7:0]   bank_req_credit;

  // completions and pulls
  logic [7:0]   cpl_valid;
  logic [15:0]  cpl_source;
  logic [47:0]  cpl_seq;
  logic [511:0] cpl_data;
  logic [7:0]   pull_valid;
  logic [15:0]  pull_source;
  logic [47:0]  pull_seq;
  logic [39:0]  pull_slot;
  logic [7:0]   pulled_valid;
  logic [15:0]  pulled_source;
  logic [47:0]  pulled_seq;
  logic [511:0] pulled_data;

  // walks
  logic [7:0]   walk_req_valid;
  logic [7:0]   walk_req_ready;
  logic [63:0]  walk_req_ctx;
  logic [287:0] walk_req_page;
  logic [47:0]  walk_req_id;
  logic [7:0]   walk_rsp_valid;
  logic [5:0]   walk_rsp_id;
  logic         walk_rsp_marked;
  logic [3:0]   walk_rsp_status;
  logic [27:0]  walk_rsp_ppn;
  logic [3:0]   walk_rsp_perm;

  // configuration and fences
  logic [27:0]  context_base;
  logic         walk_fence_valid;
  logic         walk_fence_ready;
  logic [7:0]   walk_fence_ctx;
  logic [35:0]  walk_fence_page;
  logic [5:0]   walk_fence_size;
  logic         fence_valid;
  logic         fence_kind;
  logic [7:0]   fence_ctx;
  logic [35:0]  fence_page;
  logic [5:0]   fence_size;
  logic         fence_alloc;
  logic [2:0]   fence_index;
  logic         fence_hold;
  logic         fence_release_valid;
  logic [2:0]   fence_release_index;
  logic         range_valid;
  logic [7:0]   range_ctx;
  logic [35:0]  range_page;
  logic [35:0]  range_keep;
  logic [7:0]   scan_done;
  logic [7:0]   sweep_done;
  logic         drain_start;
  logic         drain_done;

  // egress bus and scan
  logic         bus_stage_valid;
  logic [511:0] bus_stage_data;
  logic [511:0] bus_out_inverted;
  logic [15:0]  bank_scan_out;

  // core reset
  atu_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n_sync)
  );

  atu_reset_tree u_reset_tree (
    .clk        (core_clk),
    .rst_n_sync (core_rst_n_sync),
    .rst_spine  (rst),
    .rst_bank   (bank_rst)
  );

  // bus reset
  atu_reset_sync u_bus_reset_sync (
    .clk         (bus_clk),
    .rst_n_async (bus_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (bus_rst_n_sync)
  );

  assign bus_rst = ~bus_rst_n_sync;

  // egress bus, stage 1 near the south edge and stage 2 near the north edge
  atu_bus_stage #(.WIDTH(512)) u_bus_stage_1 (
    .clk       (bus_clk),
    .rst       (bus_rst),
    .scan_en   (scan_en),
    .in_valid  (bus_in_valid),
    .in_data   (bus_in_data),
    .out_valid (bus_stage_valid),
    .out_data  (bus_stage_data)
  );

  // Stage 2 holds the bus inverted. The library's flops have only an inverting output, so the stages and
  // the north pins then connect without an inverter on each of the 1,024 bits.
  atu_bus_stage #(.WIDTH(512)) u_bus_stage_2 (
    .clk       (bus_clk),
    .rst       (bus_rst),
    .scan_en   (scan_en),
    .in_valid  (bus_stage_valid),
    .in_data   (~bus_stage_data),
    .out_valid (bus_out_valid),
    .out_data  (bus_out_inverted)
  );

  assign bus_out_data = ~bus_out_inverted;

  // requests stay blocked until every bank has swept its tags
  always_ff @(posedge core_clk) begin
    if (rst) begin
      all_swept <= 1'b0;
    end else begin
      all_swept <= &sweep_done;
    end
  end

  // ingress, one per stream
  for (genvar s = 0; s < 4; s++) begin : g_stream
    atu_ingress u_ingress (
      .clk           (core_clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .all_swept     (all_swept),
      .req_valid     (req_valid[s]),
      .req_ready     (req_ready[s]),
      .req_hdr       (req_hdr[96*s +: 96]),
      .offer_target  (offer_target[8*s +: 8]),
      .offer_seq     (offer_seq[6*s +: 6]),
      .offer_hdr     (offer_hdr[96*s +: 96]),
      .offer_taken   (offer_taken[s]),
      .bank_open     (bank_open),
      .bank_crowded  (bank_crowded),
      .commit_valid  (commit_valid[s]),
      .commit_bank   (commit_bank[3*s +: 3]),
      .release_valid (release_valid[s]),
      .release_bank  (release_bank[3*s +: 3]),
      .pull_stop     (pull_stop[s]),
      .backlog       (backlog[3*s +: 3])
    );
  end

  atu_dispatch u_dispatch (
    .clk             (core_clk),
    .rst             (rst),
    .offer_target    (offer_target),
    .offer_seq       (offer_seq),
    .offer_hdr       (offer_hdr),
    .offer_taken     (offer_taken),
    .bank_open       (bank_open),
    .bank_crowded    (bank_crowded),
    .bank_req_valid  (bank_req_valid),
    .bank_req_source (bank_req_source),
    .bank_req_seq    (bank_req_seq),
    .bank_req_slot   (bank_req_slot),
    .bank_req_ctx    (bank_req_ctx),
    .bank_req_page   (bank_req_page),
    .bank_req_offset (bank_req_offset),
    .bank_req_op     (bank_req_op),
    .bank_req_len    (bank_req_len),
    .bank_req_tag    (bank_req_tag),
    .bank_req_credit (bank_req_credit)
  );

  // the response valid is cleared straight from the synchronizer, two cycles ahead of the spine reset
  atu_merge u_merge (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rsp_clear     (~core_rst_n_sync),
    .commit_valid  (commit_valid),
    .commit_bank   (commit_bank),
    .release_valid (release_valid),
    .release_bank  (release_bank),
    .pull_stop     (pull_stop),
    .backlog       (backlog),
    .cpl_valid     (cpl_valid),
    .cpl_source    (cpl_source),
    .cpl_seq       (cpl_seq),
    .cpl_data      (cpl_data),
    .pull_valid    (pull_valid),
    .pull_source   (pull_source),
    .pull_seq      (pull_seq),
    .pull_slot     (pull_slot),
    .pulled_valid  (pulled_valid),
    .pulled_source (pulled_source),
    .pulled_seq    (pulled_seq),
    .pulled_data   (pulled_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_hdr       (rsp_hdr),
    .drain_start   (drain_start),
    .drain_done    (drain_done)
  );

  atu_walker u_walker (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .walk_req_valid   (walk_req_valid),
    .walk_req_ready   (walk_req_ready),
    .walk_req_ctx     (walk_req_ctx),
    .walk_req_page    (walk_req_page),
    .walk_req_id      (walk_req_id),
    .walk_rsp_valid   (walk_rsp_valid),
    .walk_rsp_id      (walk_rsp_id),
    .walk_rsp_marked  (walk_rsp_marked),
    .walk_rsp_status  (walk_rsp_status),
    .walk_rsp_ppn     (walk_rsp_ppn),
    .walk_rsp_perm    (walk_rsp_perm),
    .context_base     (context_base),
    .walk_fence_valid (walk_fence_valid),
    .walk_fence_ready (walk_fence_ready),
    .walk_fence_ctx   (walk_fence_ctx),
    .walk_fence_page  (walk_fence_page),
    .walk_fence_size  (walk_fence_size),
    .fence_valid      (range_valid),
    .fence_ctx        (range_ctx),
    .fence_page       (range_page),
    .fence_keep       (range_keep),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arid       (m_axi_arid),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast)
  );

  atu_config u_config (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .all_swept            (all_swept),
    .cfg_in_valid         (cfg_in_valid),
    .cfg_in_ready         (cfg_in_ready),
    .cfg_in_data          (cfg_in_data),
    .cfg_in_last          (cfg_in_last),
    .cfg_ack_valid        (cfg_ack_valid),
    .cfg_ack_ready        (cfg_ack_ready),
    .cfg_ack_data         (cfg_ack_data),
    .context_base         (context_base),
    .walk_fence_valid     (walk_fence_valid),
    .walk_fence_ready     (walk_fence_ready),
    .walk_fence_ctx       (walk_fence_ctx),
    .walk_fence_page      (walk_fence_page),
    .walk_fence_size      (walk_fence_size),
    .fence_valid          (fence_valid),
    .fence_kind           (fence_kind),
    .fence_ctx            (fence_ctx),
    .fence_page           (fence_page),
    .fence_size           (fence_size),
    .fence_alloc          (fence_alloc),
    .fence_index          (fence_index),
    .fence_hold           (fence_hold),
    .fence_release_valid  (fence_release_valid),
    .fence_release_index  (fence_release_index),
    .range_valid          (range_valid),
    .range_ctx            (range_ctx),
    .range_page           (range_page),
    .range_keep           (range_keep),
    .scan_done            (scan_done),
    .drain_start          (drain_start),
    .drain_done           (drain_done)
  );

  // banks; chain 0 of bank b starts at scan_in[b] and feeds its chain 1, the flow adds the top flops and scan_out
  atu_bank u_bank_0 (
    .clk                 (core_clk),
    .rst                 (bank_rst[0]),
    .bank_index          (3'd0),
    .scan_en             (scan_en),
    .scan_in             ({bank_scan_out[0], scan_in[0]}),
    .scan_out            (bank_scan_out[1:0]),
    .req_valid           (bank_req_valid[0]),
    .req_source          (bank_req_source[1:0]),
    .req_seq             (bank_req_seq[5:0]),
    .req_slot            (bank_req_slot[4:0]),
    .req_ctx             (bank_req_ctx[7:0]),
    .req_page            (bank_req_page[35:0]),
    .req_offset          (bank_req_offset[11:0]),
    .req_op              (bank_req_op[3:0]),
    .req_len             (bank_req_len[15:0]),
    .req_tag             (bank_req_tag[19:0]),
    .req_credit          (bank_req_credit[0]),
    .cpl_valid           (cpl_valid[0]),
    .cpl_source          (cpl_source[1:0]),
    .cpl_seq             (cpl_seq[5:0]),
    .cpl_data            (cpl_data[63:0]),
    .pull_valid          (pull_valid[0]),
    .pull_source         (pull_source[1:0]),
    .pull_seq            (pull_seq[5:0]),
    .pull_slot           (pull_slot[4:0]),
    .pulled_valid        (pulled_valid[0]),
    .pulled_source       (pulled_source[1:0]),
    .pulled_seq          (pulled_seq[5:0]),
    .pulled_data         (pulled_data[63:0]),
    .walk_req_valid      (walk_req_valid[0]),
    .walk_req_ready      (walk_req_ready[0]),
    .walk_req_ctx        (walk_req_ctx[7:0]),
    .walk_req_page       (walk_req_page[35:0]),
    .walk_req_id         (walk_req_id[5:0]),
    .walk_rsp_valid      (walk_rsp_valid[0]),
    .walk_rsp_id         (walk_rsp_id),
    .walk_rsp_marked     (walk_rsp_marked),
    .walk_rsp_status     (walk_rsp_status),
    .walk_rsp_ppn        (walk_rsp_ppn),
    .walk_rsp_perm       (walk_rsp_perm),
    .fence_valid         (fence_valid),
    .fence_kind          (fence_kind),
    .fence_ctx           (fence_ctx),
    .fence_page          (fence_page),
    .fence_size          (fence_size),
    .fence_alloc         (fence_alloc),
    .fence_index         (fence_index),
    .fence_hold          (fence_hold),
    .fence_release_valid (fence_release_valid),
    .fence_release_index (fence_release_index),
    .scan_done           (scan_done[0]),
    .sweep_done          (sweep_done[0])
  );

  atu_bank u_bank_1 (
    .clk                 (core_clk),
    .rst                 (bank_rst[1]),
    .bank_index          (3'd1),
    .scan_en             (scan_en),
    .scan_in             ({bank_scan_out[2], scan_in[1]}),
    .scan_out            (bank_scan_out[3:2]),
    .req_valid           (bank_req_valid[1]),
    .req_source          (bank_req_source[3:2]),
    .req_seq             (bank_req_seq[11:6]),
    .req_slot            (bank_req_slot[9:5]),
    .req_ctx             (bank_req_ctx[15:8]),
    .req_page            (bank_req_page[71:36]),
    .req_offset          (bank_req_offset[23:12]),
    .req_op              (bank_req_op[7:4]),
    .req_len             (bank_req_len[31:16]),
    .req_tag             (bank_req_tag[39:20]),
    .req_credit          (bank_req_credit[1]),
    .cpl_valid           (cpl_valid[1]),
    .cpl_source          (cpl_source[3:2]),
    .cpl_seq             (cpl_seq[11:6]),
    .cpl_data            (cpl_data[127:64]),
    .pull_valid          (pull_valid[1]),
    .pull_source         (pull_source[3:2]),
    .pull_seq            (pull_seq[11:6]),
    .pull_slot           (pull_slot[9:5]),
    .pulled_valid        (pulled_valid[1]),
    .pulled_source       (pulled_source[3:2]),
    .pulled_seq          (pulled_seq[11:6]),
    .pulled_data         (pulled_data[127:64]),
    .walk_req_valid      (walk_req_valid[1]),
    .walk_req_ready      (walk_req_ready[1]),
    .walk_req_ctx        (walk_req_ctx[15:8]),
    .walk_req_page       (walk_req_page[71:36]),
    .walk_req_id         (walk_req_id[11:6]),
    .walk_rsp_valid      (walk_rsp_valid[1]),
    .walk_rsp_id         (walk_rsp_id),
    .walk_rsp_marked     (walk_rsp_marked),
    .walk_rsp_status     (walk_rsp_status),
    .walk_rsp_ppn        (walk_rsp_ppn),
    .walk_rsp_perm       (walk_rsp_perm),
    .fence_valid         (fence_valid),
    .fence_kind          (fence_kind),
    .fence_ctx           (fence_ctx),
    .fence_page          (fence_page),
    .fence_size          (fence_size),
    .fence_alloc         (fence_alloc),
    .fence_index         (fence_index),
    .fence_hold          (fence_hold),
    .fence_release_valid (fence_release_valid),
    .fence_release_index (fence_release_index),
    .scan_done           (scan_done[1]),
    .sweep_done          (sweep_done[1])
  );

  atu_bank u_bank_2 (
    .clk                 (core_clk),
    .rst                 (bank_rst[2]),
    .bank_index          (3'd2),
    .scan_en             (scan_en),
    .scan_in             ({bank_scan_out[4], scan_in[2]}),
    .scan_out            (bank_scan_out[5:4]),
    .req_valid           (bank_req_valid[2]),
    .req_source          (bank_req_source[5:4]),
    .req_seq             (bank_req_seq[17:12]),
    .req_slot            (bank_req_slot[14:10]),
    .req_ctx             (bank_req_ctx[23:16]),
    .req_page            (bank_req_page[107:72]),
    .req_offset          (bank_req_offset[35:24]),
    .req_op              (bank_req_op[11:8]),
    .req_len             (bank_req_len[47:32]),
    .req_tag             (bank_req_tag[59:40]),
    .req_credit          (bank_req_credit[2]),
    .cpl_valid           (cpl_valid[2]),
    .cpl_source          (cpl_source[5:4]),
    .cpl_seq             (cpl_seq[17:12]),
    .cpl_data            (cpl_data[191:128]),
    .pull_valid          (pull_valid[2]),
    .pull_source         (pull_source[5:4]),
    .pull_seq            (pull_seq[17:12]),
    .pull_slot           (pull_slot[14:10]),
    .pulled_valid        (pulled_valid[2]),
    .pulled_source       (pulled_source[5:4]),
    .pulled_seq          (pulled_seq[17:12]),
    .pulled_data         (pulled_data[191:128]),
    .walk_req_valid      (walk_req_valid[2]),
    .walk_req_ready      (walk_req_ready[2]),
    .walk_req_ctx        (walk_req_ctx[23:16]),
    .walk_req_page       (walk_req_page[107:72]),
    .walk_req_id         (walk_req_id[17:12]),
    .walk_rsp_valid      (walk_rsp_valid[2]),
    .walk_rsp_id         (walk_rsp_id),
    .walk_rsp_marked     (walk_rsp_marked),
    .walk_rsp_status     (walk_rsp_status),
    .walk_rsp_ppn        (walk_rsp_ppn),
    .walk_rsp_perm       (walk_rsp_perm),
    .fence_valid         (fence_valid),
    .fence_kind          (fence_kind),
    .fence_ctx           (fence_ctx),
    .fence_page          (fence_page),
    .fence_size          (fence_size),
    .fence_alloc         (fence_alloc),
    .fence_index         (fence_index),
    .fence_hold          (fence_hold),
    .fence_release_valid (fence_release_valid),
    .fence_release_index (fence_release_index),
    .scan_done           (scan_done[2]),
    .sweep_done          (sweep_done[2])
  );

  atu_bank u_bank_3 (
    .clk                 (core_clk),
    .rst                 (bank_rst[3]),
    .bank_index          (3'd3),
    .scan_en             (scan_en),
    .scan_in             ({bank_scan_out[6], scan_in[3]}),
    .scan_out            (bank_scan_out[7:6]),
    .req_valid           (bank_req_valid[3]),
    .req_source          (bank_req_source[7:6]),
    .req_seq             (bank_req_seq[23:18]),
    .req_slot            (bank_req_slot[19:15]),
    .req_ctx             (bank_req_ctx[31:24]),
    .req_page            (bank_req_page[143:108]),
    .req_offset          (bank_req_offset[47:36]),
    .req_op              (bank_req_op[15:12]),
    .req_len             (bank_req_len[63:48]),
    .req_tag             (bank_req_tag[79:60]),
    .req_credit          (bank_req_credit[3]),
    .cpl_valid           (cpl_valid[3]),
    .cpl_source          (cpl_source[7:6]),
    .cpl_seq             (cpl_seq[23:18]),
    .cpl_data            (cpl_data[255:192]),
    .pull_valid          (pull_valid[3]),
    .pull_source         (pull_source[7:6]),
    .pull_seq            (pull_seq[23:18]),
    .pull_slot           (pull_slot[19:15]),
    .pulled_valid        (pulled_valid[3]),
    .pulled_source       (pulled_source[7:6]),
    .pulled_seq          (pulled_seq[23:18]),
    .pulled_data         (pulled_data[255:192]),
    .walk_req_valid      (walk_req_valid[3]),
    .walk_req_ready      (walk_req_ready[3]),
    .walk_req_ctx        (walk_req_ctx[31:24]),
    .walk_req_page       (walk_req_page[143:108]),
    .walk_req_id         (walk_req_id[23:18]),
    .walk_rsp_valid      (walk_rsp_valid[3]),
    .walk_rsp_id         (walk_rsp_id),
    .walk_rsp_marked     (walk_rsp_marked),
    .walk_rsp_status     (walk_rsp_status),
    .walk_rsp_ppn        (walk_rsp_ppn),
    .walk_rsp_perm       (walk_rsp_perm),
    .fence_valid         (fence_valid),
    .fence_kind          (fence_kind),
    .fence_ctx           (fence_ctx),
    .fence_page          (fence_page),
    .fence_size          (fence_size),
    .fence_alloc         (fence_alloc),
    .fence_index         (fence_index),
    .fence_hold          (fence_hold),
    .fence_release_valid (fence_release_valid),
    .fence_release_index (fence_release_index),
    .scan_done           (scan_done[3]),
    .sweep_done          (sweep_done[3])
  );

  atu_bank u_bank_4 (
    .clk                 (core_clk),
    .rst                 (bank_rst[4]),
    .bank_index          (3'd4),
    .scan_en             (scan_en),
    .scan_in             ({bank_scan_out[8], scan_in[4]}),
    .scan_out            (bank_scan_out[9:8]),
    .req_valid           (bank_req_valid[4]),
    .req_source          (bank_req_source[9:8]),
    .req_seq             (bank_req_seq[29:24]),
    .req_slot            (bank_req_slot[24:20]),
    .req_ctx             (bank_req_ctx[39:32]),
    .req_page            (bank_req_page[179:144]),
    .req_offset          (bank_req_offset[59:48]),
    .req_op              (bank_req_op[19:16]),
    .req_len             (bank_req_len[79:64]),
    .req_tag             (bank_req_tag[99:80]),
    .req_credit          (bank_req_credit[4]),
    .cpl_valid           (cpl_valid[4]),
    .cpl_source          (cpl_source[9:8]),
    .cpl_seq             (cpl_seq[29:24]),
    .cpl_data            (cpl_data[319:256]),
    .pull_valid          (pull_valid[4]),
    .pull_source         (pull_source[9:8]),
    .pull_seq            (pull_seq[29:24]),
    .pull_slot           (pull_slot[24:20]),
    .pulled_valid        (pulled_valid[4]),
    .pulled_source       (pulled_source[9:8]),
    .pulled_seq          (pulled_seq[29:24]),
    .pulled_data         (pulled_data[319:256]),
    .walk_req_valid      (walk_req_valid[4]),
    .walk_req_ready      (walk_req_ready[4]),
    .walk_req_ctx        (walk_req_ctx[39:32]),
    .walk_req_page       (walk_req_page[179:144]),
    .walk_req_id         (walk_req_id[29:24]),
    .walk_rsp_valid      (walk_rsp_valid[4]),
    .walk_rsp_id         (walk_rsp_id),
    .walk_rsp_marked     (walk_rsp_marked),
    .walk_rsp_status     (walk_rsp_status),
    .walk_rsp_ppn        (walk_rsp_ppn),
    .walk_rsp_perm       (walk_rsp_perm),
    .fence_valid         (fence_valid),
    .fence_kind          (fence_kind),
    .fence_ctx           (fence_ctx),
    .fence_page          (fence_page),
    .fence_size          (fence_size),
    .fence_alloc         (fence_alloc),
    .fence_index         (fence_index),
    .fence_hold          (fence_hold),
    .fence_release_valid (fence_release_valid),
    .fence_release_index (fence_release_index),
    .scan_done           (scan_done[4]),
    .sweep_done          (sweep_done[4])
  );

  atu_bank u_bank_5 (
    .clk                 (core_clk),
    .rst                 (bank_rst[5]),
    .bank_index          (3'd5),
    .scan_en             (scan_en),
    .scan_in             ({bank_scan_out[10], scan_in[5]}),
    .scan_out            (bank_scan_out[11:10]),
    .req_valid           (bank_req_valid[5]),
    .req_source          (bank_req_source[11:10]),
    .req_seq             (bank_req_seq[35:30]),
    .req_slot            (bank_req_slot[29:25]),
    .req_ctx             (bank_req_ctx[47:40]),
    .req_page            (bank_req_page[215:180]),
    .req_offset          (bank_req_offset[71:60]),
    .req_op              (bank_req_op[23:20]),
    .req_len             (bank_req_len[95:80]),
    .req_tag             (bank_req_tag[119:100]),
    .req_credit          (bank_req_credit[5]),
    .cpl_valid           (cpl_valid[5]),
    .cpl_source          (cpl_source[11:10]),
    .cpl_seq             (cpl_seq[35:30]),
    .cpl_data            (cpl_data[383:320]),
    .pull_valid          (pull_valid[5]),
    .pull_source         (pull_source[11:10]),
    .pull_seq            (pull_seq[35:30]),
    .pull_slot           (pull_slot[29:25]),
    .pulled_valid        (pulled_valid[5]),
    .pulled_source       (pulled_source[11:10]),
    .pulled_seq          (pulled_seq[35:30]),
    .pulled_data         (pulled_data[383:320]),
    .walk_req_valid      (walk_req_valid[5]),
    .walk_req_ready      (walk_req_ready[5]),
    .walk_req_ctx        (walk_req_ctx[47:40]),
    .walk_req_page       (walk_req_page[215:180]),
    .walk_req_id         (walk_req_id[35:30]),
    .walk_rsp_valid      (walk_rsp_valid[5]),
    .walk_rsp_id         (walk_rsp_id),
    .walk_rsp_marked     (walk_rsp_marked),
    .walk_rsp_status     (walk_rsp_status),
    .walk_rsp_ppn        (walk_rsp_ppn),
    .walk_rsp_perm       (walk_rsp_perm),
    .fence_valid         (fence_valid),
    .fence_kind          (fence_kind),
    .fence_ctx           (fence_ctx),
    .fence_page          (fence_page),
    .fence_size          (fence_size),
    .fence_alloc         (fence_alloc),
    .fence_index         (fence_index),
    .fence_hold          (fence_hold),
    .fence_release_valid (fence_release_valid),
    .fence_release_index (fence_release_index),
    .scan_done           (scan_done[5]),
    .sweep_done          (sweep_done[5])
  );

  atu_bank u_bank_6 (
    .clk                 (core_clk),
    .rst                 (bank_rst[6]),
    .bank_index          (3'd6),
    .scan_en             (scan_en),
    .scan_in             ({bank_scan_out[12], scan_in[6]}),
    .scan_out            (bank_scan_out[13:12]),
    .req_valid           (bank_req_valid[6]),
    .req_source          (bank_req_source[13:12]),
    .req_seq             (bank_req_seq[41:36]),
    .req_slot            (bank_req_slot[34:30]),
    .req_ctx             (bank_req_ctx[55:48]),
    .req_page            (bank_req_page[251:216]),
    .req_offset          (bank_req_offset[83:72]),
    .req_op              (bank_req_op[27:24]),
    .req_len             (bank_req_len[111:96]),
    .req_tag             (bank_req_tag[139:120]),
    .req_credit          (bank_req_credit[6]),
    .cpl_valid           (cpl_valid[6]),
    .cpl_source          (cpl_source[13:12]),
    .cpl_seq             (cpl_seq[41:36]),
    .cpl_data            (cpl_data[447:384]),
    .pull_valid          (pull_valid[6]),
    .pull_source         (pull_source[13:12]),
    .pull_seq            (pull_seq[41:36]),
    .pull_slot           (pull_slot[34:30]),
    .pulled_valid        (pulled_valid[6]),
    .pulled_source       (pulled_source[13:12]),
    .pulled_seq          (pulled_seq[41:36]),
    .pulled_data         (pulled_data[447:384]),
    .walk_req_valid      (walk_req_valid[6]),
    .walk_req_ready      (walk_req_ready[6]),
    .walk_req_ctx        (walk_req_ctx[55:48]),
    .walk_req_page       (walk_req_page[251:216]),
    .walk_req_id         (walk_req_id[41:36]),
    .walk_rsp_valid      (walk_rsp_valid[6]),
    .walk_rsp_id         (walk_rsp_id),
    .walk_rsp_marked     (walk_rsp_marked),
    .walk_rsp_status     (walk_rsp_status),
    .walk_rsp_ppn        (walk_rsp_ppn),
    .walk_rsp_perm       (walk_rsp_perm),
    .fence_valid         (fence_valid),
    .fence_kind          (fence_kind),
    .fence_ctx           (fence_ctx),
    .fence_page          (fence_page),
    .fence_size          (fence_size),
    .fence_alloc         (fence_alloc),
    .fence_index         (fence_index),
    .fence_hold          (fence_hold),
    .fence_release_valid (fence_release_valid),
    .fence_release_index (fence_release_index),
    .scan_done           (scan_done[6]),
    .sweep_done          (sweep_done[6])
  );

  atu_bank u_bank_7 (
    .clk                 (core_clk),
    .rst                 (bank_rst[7]),
    .bank_index          (3'd7),
    .scan_en             (scan_en),
    .scan_in             ({bank_scan_out[14], scan_in[7]}),
    .scan_out            (bank_scan_out[15:14]),
    .req_valid           (bank_req_valid[7]),
    .req_source          (bank_req_source[15:14]),
    .req_seq             (bank_req_seq[47:42]),
    .req_slot            (bank_req_slot[39:35]),
    .req_ctx             (bank_req_ctx[63:56]),
    .req_page            (bank_req_page[287:252]),
    .req_offset          (bank_req_offset[95:84]),
    .req_op              (bank_req_op[31:28]),
    .req_len             (bank_req_len[127:112]),
    .req_tag             (bank_req_tag[159:140]),
    .req_credit          (bank_req_credit[7]),
    .cpl_valid           (cpl_valid[7]),
    .cpl_source          (cpl_source[15:14]),
    .cpl_seq             (cpl_seq[47:42]),
    .cpl_data            (cpl_data[511:448]),
    .pull_valid          (pull_valid[7]),
    .pull_source         (pull_source[15:14]),
    .pull_seq            (pull_seq[47:42]),
    .pull_slot           (pull_slot[39:35]),
    .pulled_valid        (pulled_valid[7]),
    .pulled_source       (pulled_source[15:14]),
    .pulled_seq          (pulled_seq[47:42]),
    .pulled_data         (pulled_data[511:448]),
    .walk_req_valid      (walk_req_valid[7]),
    .walk_req_ready      (walk_req_ready[7]),
    .walk_req_ctx        (walk_req_ctx[63:56]),
    .walk_req_page       (walk_req_page[287:252]),
    .walk_req_id         (walk_req_id[47:42]),
    .walk_rsp_valid      (walk_rsp_valid[7]),
    .walk_rsp_id         (walk_rsp_id),
    .walk_rsp_marked     (walk_rsp_marked),
    .walk_rsp_status     (walk_rsp_status),
    .walk_rsp_ppn        (walk_rsp_ppn),
    .walk_rsp_perm       (walk_rsp_perm),
    .fence_valid         (fence_valid),
    .fence_kind          (fence_kind),
    .fence_ctx           (fence_ctx),
    .fence_page          (fence_page),
    .fence_size          (fence_size),
    .fence_alloc         (fence_alloc),
    .fence_index         (fence_index),
    .fence_hold          (fence_hold),
    .fence_release_valid (fence_release_valid),
    .fence_release_index (fence_release_index),
    .scan_done           (scan_done[7]),
    .sweep_done          (sweep_done[7])
  );

  assign scan_out = '0;

endmodule
