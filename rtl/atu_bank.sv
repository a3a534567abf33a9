module atu_bank #(
  parameter int MISS_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  bank_index,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        req_valid,
  input  logic [1:0]  req_source,
  input  logic [5:0]  req_seq,
  input  logic [4:0]  req_slot,
  input  logic [7:0]  req_ctx,
  input  logic [35:0] req_page,
  input  logic [11:0] req_offset,
  input  logic [3:0]  req_op,
  input  logic [15:0] req_len,
  input  logic [19:0] req_tag,
  output logic        req_credit,

  output logic        cpl_valid,
  output logic [1:0]  cpl_source,
  output logic [5:0]  cpl_seq,
  output logic [63:0] cpl_data,

  input  logic        pull_valid,
  input  logic [1:0]  pull_source,
  input  logic [5:0]  pull_seq,
  input  logic [4:0]  pull_slot,
  output logic        pulled_valid,
  output logic [1:0]  pulled_source,
  output logic [5:0]  pulled_seq,
  output logic [63:0] pulled_data,

  output logic        walk_req_valid,
  input  logic        walk_req_ready,
  output logic [7:0]  walk_req_ctx,
  output logic [35:0] walk_req_page,
  output logic [5:0]  walk_req_id,

  input  logic        walk_rsp_valid,
  input  logic [5:0]  walk_rsp_id,
  input  logic        walk_rsp_marked,
  input  logic [3:0]  walk_rsp_status,
  input  logic [27:0] walk_rsp_ppn,
  input  logic [3:0]  walk_rsp_perm,

  input  logic        fence_valid,
  input  logic        fence_kind,
  input  logic [7:0]  fence_ctx,
  input  logic [35:0] fence_page,
  input  logic [5:0]  fence_size,
  input  logic        fence_alloc,
  input  logic [2:0]  fence_index,
  input  logic        fence_hold,
  input  logic        fence_release_valid,
  input  logic [2:0]  fence_release_index,
  output logic        scan_done,
  output logic        sweep_done
);

  // walk result register
  logic        rsp_valid;
  logic [5:0]  rsp_id;
  logic        rsp_marked;
  logic [3:0]  rsp_status;
  logic [27:0] rsp_ppn;
  logic [3:0]  rsp_perm;

  // fence broadcast register
  logic        broadcast_valid;
  logic        broadcast_kind;
  logic [7:0]  broadcast_ctx;
  logic [35:0] broadcast_page;
  logic [5:0]  broadcast_size;
  logic        broadcast_alloc;
  logic [2:0]  broadcast_index;
  logic        broadcast_hold;
  logic        release_valid;
  logic [2:0]  release_index;

  // input buffer
  logic        head_valid;
  logic [1:0]  head_source;
  logic [5:0]  head_seq;
  logic [4:0]  head_slot;
  logic [7:0]  head_ctx;
  logic [35:0] head_page;
  logic [11:0] head_offset;
  logic [3:0]  head_op;
  logic        head_length_fault;
  logic [19:0] head_tag;
  logic [7:0]  head_set;
  logic        lookup_request;
  logic        lookup_grant;

  // fences
  logic [35:0] fence_mask;
  logic        table_invalidated;
  logic        table_fenced;

  // sweep and scanner
  logic        sweep_active;
  logic [7:0]  sweep_set;
  logic        scan_read_request;
  logic [7:0]  scan_read_set;
  logic        scan_read_grant;
  logic        scan_write_request;
  logic [7:0]  scan_write_set;
  logic [3:0]  scan_write_ways;
  logic        scan_write_grant;
  logic        scan_read_valid;
  logic [7:0]  scan_read_valid_set;
  logic        scan_compare_valid;
  logic [7:0]  scan_compare_set;
  logic        scan_hold;

  // fill
  logic        fill_idle;
  logic        fill_load;
  logic        fill_alive;
  logic [5:0]  fill_load_index;
  logic [7:0]  fill_load_ctx;
  logic [35:0] fill_load_page;
  logic [27:0] fill_load_ppn;
  logic [3:0]  fill_load_perm;
  logic        fill_read_request;
  logic        fill_read_grant;
  logic        fill_write_request;
  logic        fill_write_kill;
  logic        fill_write_grant;
  logic [7:0]  fill_set;
  logic [1:0]  fill_way;
  logic [33:0] fill_tag_word;
  logic [63:0] fill_data_word;
  logic        fill_finish;
  logic [5:0]  fill_finish_index;

  // tag and data macros
  logic [3:0]   tag_enable;
  logic [3:0]   tag_write;
  logic [7:0]   ram_address;
  logic [33:0]  tag_write_data;
  logic [135:0] tag_read_data;
  logic [1:0]   data_enable;
  logic [1:0]   data_write;
  logic [63:0]  data_write_data;
  logic [127:0] data_read_data;
  logic [135:0] read_tags;
  logic [127:0] read_data;

  // lookup and miss queue
  logic        probe_valid;
  logic [7:0]  probe_ctx;
  logic [35:0] probe_page;
  logic        probe_join;
  logic [5:0]  probe_join_id;
  logic        probe_result;
  logic [3:0]  probe_status;
  logic [27:0] probe_ppn;
  logic [3:0]  probe_perm;
  logic [2:0]  stage_valid;
  logic        room;
  logic        complete_valid;
  logic [63:0] complete_response;
  logic        alloc_valid;
  logic        alloc_join;
  logic [5:0]  alloc_join_id;
  logic        alloc_fence_hit;
  logic [5:0]  alloc_index;
  logic [1:0]  lookup_source;
  logic [5:0]  lookup_seq;
  logic [4:0]  lookup_slot;
  logic [7:0]  lookup_ctx;
  logic [35:0] lookup_page;
  logic [11:0] lookup_offset;
  logic [3:0]  lookup_op;
  logic        lookup_length_fault;
  logic [19:0] lookup_tag;

  // pending macro
  logic        answer_valid;
  logic [63:0] answer_response;
  logic [1:0]  answer_source;
  logic [5:0]  answer_seq;
  logic [4:0]  answer_slot;
  logic        answer_backlog;
  logic        answer_grant;
  logic        hold_input;
  logic        pending_enable;
  logic        pending_write;
  logic [6:0]  pending_address;
  logic [63:0] pending_write_data;
  logic [63:0] pending_read_data;

  // chains are stitched by the flow
  assign scan_out = 2'b00;

  always_ff @(posedge clk) begin
    if (rst)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= walk_rsp_valid;
  end

  always_ff @(posedge clk) begin
    if (walk_rsp_valid) begin
      rsp_id <= walk_rsp_id;
      rsp_marked <= walk_rsp_marked;
      rsp_status <= walk_rsp_status;
      rsp_ppn <= walk_rsp_ppn;
      rsp_perm <= walk_rsp_perm;
    end
  end

  // The range is compared one cycle after it reaches the pins, so the wire from the configuration unit
  // gets a whole cycle. The spine delays the walker's copy and the merge's drain start to match.
  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_valid <= 1'b0;
      release_valid <= 1'b0;
    end
    else begin
      broadcast_valid <= fence_valid;
      release_valid <= fence_release_valid;
    end
  end

  // payload loads every cycle, the configuration unit holds it between broadcasts
  always_ff @(posedge clk) begin
    broadcast_kind <= fence_kind;
    broadcast_ctx <= fence_ctx;
    broadcast_page <= fence_page;
    broadcast_size <= fence_size;
    broadcast_alloc <= fence_alloc;
    broadcast_index <= fence_index;
    broadcast_hold <= fence_hold;
    release_index <= fence_release_index;
  end

  atu_bank_input u_input (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_source        (req_source),
    .req_seq           (req_seq),
    .req_slot          (req_slot),
    .req_ctx           (req_ctx),
    .req_page          (req_page),
    .req_offset        (req_offset),
    .req_op            (req_op),
    .req_len           (req_len),
    .req_tag           (req_tag),
    .req_credit        (req_credit),
    .pop               (lookup_grant),
    .head_valid        (head_valid),
    .head_source       (head_source),
    .head_seq          (head_seq),
    .head_slot         (head_slot),
    .head_ctx          (head_ctx),
    .head_page         (head_page),
    .head_offset       (head_offset),
    .head_op           (head_op),
    .head_length_fault (head_length_fault),
    .head_tag          (head_tag)
  );

  // a request enters cycle 3 only with a miss-queue entry to spare
  assign lookup_request = head_valid && sweep_done && !scan_hold && room && !hold_input;

  atu_bank_fence u_fence (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .fence_valid         (broadcast_valid),
    .fence_kind          (broadcast_kind),
    .fence_ctx           (broadcast_ctx),
    .fence_page          (broadcast_page),
    .fence_size          (broadcast_size),
    .fence_alloc         (broadcast_alloc),
    .fence_index         (broadcast_index),
    .fence_release_valid (release_valid),
    .fence_release_index (release_index),
    .fence_mask          (fence_mask),
    .probe_ctx           (probe_ctx),
    .probe_page          (probe_page),
    .probe_invalidated   (table_invalidated),
    .probe_fenced        (table_fenced)
  );

  atu_bank_sweep u_sweep (
    .clk        (clk),
    .rst        (rst),
    .active     (sweep_active),
    .set        (sweep_set),
    .sweep_done (sweep_done)
  );

  atu_bank_scan u_scan (
    .clk            (clk),
    .rst            (rst),
    .bank_index     (bank_index),
    .fence_valid    (broadcast_valid),
    .fence_kind     (broadcast_kind),
    .fence_ctx      (broadcast_ctx),
    .fence_page     (broadcast_page),
    .fence_size     (broadcast_size),
    .fence_mask     (fence_mask),
    .fence_hold     (broadcast_hold),
    .read_request   (scan_read_request),
    .read_set       (scan_read_set),
    .read_grant     (scan_read_grant),
    .read_tags      (read_tags),
    .write_request  (scan_write_request),
    .write_set      (scan_write_set),
    .write_ways     (scan_write_ways),
    .write_grant    (scan_write_grant),
    .read_valid     (scan_read_valid),
    .read_valid_set (scan_read_valid_set),
    .compare_valid  (scan_compare_valid),
    .compare_set    (scan_compare_set),
    .hold           (scan_hold),
    .scan_done      (scan_done)
  );

  atu_bank_fill u_fill (
    .clk                (clk),
    .rst                (rst),
    .fence_valid        (broadcast_valid),
    .fence_ctx          (broadcast_ctx),
    .fence_page         (broadcast_page),
    .fence_mask         (fence_mask),
    .idle               (fill_idle),
    .load               (fill_load),
    .alive              (fill_alive),
    .load_index         (fill_load_index),
    .load_ctx           (fill_load_ctx),
    .load_page          (fill_load_page),
    .load_ppn           (fill_load_ppn),
    .load_perm          (fill_load_perm),
    .read_request       (fill_read_request),
    .read_grant         (fill_read_grant),
    .read_tags          (read_tags),
    .read_data          (read_data),
    .scan_read_valid    (scan_read_valid),
    .scan_read_set      (scan_read_valid_set),
    .scan_compare_valid (scan_compare_valid),
    .scan_compare_set   (scan_compare_set),
    .scan_write_valid   (scan_write_request),
    .scan_write_set     (scan_write_set),
    .write_request      (fill_write_request),
    .write_kill         (fill_write_kill),
    .write_grant        (fill_write_grant),
    .set                (fill_set),
    .way                (fill_way),
    .tag_word           (fill_tag_word),
    .data_word          (fill_data_word),
    .finish             (fill_finish),
    .finish_index       (fill_finish_index)
  );

  atu_bank_port u_port (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .sweep_active       (sweep_active),
    .sweep_set          (sweep_set),
    .scan_write_request (scan_write_request),
    .scan_write_set     (scan_write_set),
    .scan_write_ways    (scan_write_ways),
    .scan_write_grant   (scan_write_grant),
    .fill_write_request (fill_write_request),
    .fill_write_kill    (fill_write_kill),
    .fill_set           (fill_set),
    .fill_way           (fill_way),
    .fill_tag_word      (fill_tag_word),
    .fill_data_word     (fill_data_word),
    .fill_write_grant   (fill_write_grant),
    .fill_read_request  (fill_read_request),
    .fill_read_grant    (fill_read_grant),
    .scan_read_request  (scan_read_request),
    .scan_read_set      (scan_read_set),
    .scan_read_grant    (scan_read_grant),
    .lookup_request     (lookup_request),
    .lookup_set         (head_set),
    .lookup_grant       (lookup_grant),
    .tag_enable         (tag_enable),
    .tag_write          (tag_write),
    .address            (ram_address),
    .tag_write_data     (tag_write_data),
    .tag_read_data      (tag_read_data),
    .data_enable        (data_enable),
    .data_write         (data_write),
    .data_write_data    (data_write_data),
    .data_read_data     (data_read_data),
    .read_tags          (read_tags),
    .read_data          (read_data)
  );

  for (genvar w = 0; w < 4; w++) begin : g_tag
    atu_sram_256x34 u_tag (
      .clk        (clk),
      .enable     (tag_enable[w]),
      .write      (tag_write[w]),
      .address    (ram_address),
      .write_data (tag_write_data),
      .read_data  (tag_read_data[34*w +: 34])
    );
  end

  for (genvar d = 0; d < 2; d++) begin : g_data
    atu_sram_256x64 u_data (
      .clk        (clk),
      .enable     (data_enable[d]),
      .write      (data_write[d]),
      .address    (ram_address),
      .write_data (data_write_data),
      .read_data  (data_read_data[64*d +: 64])
    );
  end

  atu_bank_lookup u_lookup (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .issue             (lookup_grant),
    .head_source       (head_source),
    .head_seq          (head_seq),
    .head_slot         (head_slot),
    .head_ctx          (head_ctx),
    .head_page         (head_page),
    .head_offset       (head_offset),
    .head_op           (head_op),
    .head_length_fault (head_length_fault),
    .head_tag          (head_tag),
    .head_set          (head_set),
    .fence_valid       (broadcast_valid),
    .fence_kind        (broadcast_kind),
    .fence_ctx         (broadcast_ctx),
    .fence_page        (broadcast_page),
    .fence_mask        (fence_mask),
    .probe_valid       (probe_valid),
    .probe_ctx         (probe_ctx),
    .probe_page        (probe_page),
    .table_invalidated (table_invalidated),
    .table_fenced      (table_fenced),
    .queue_join        (probe_join),
    .queue_join_id     (probe_join_id),
    .queue_result      (probe_result),
    .queue_status      (probe_status),
    .queue_ppn         (probe_ppn),
    .queue_perm        (probe_perm),
    .alloc_index       (alloc_index),
    .rsp_valid         (rsp_valid),
    .rsp_id            (rsp_id),
    .rsp_marked        (rsp_marked),
    .rsp_status        (rsp_status),
    .rsp_ppn           (rsp_ppn),
    .rsp_perm          (rsp_perm),
    .read_tags         (read_tags),
    .read_data         (read_data),
    .stage_valid       (stage_valid),
    .complete_valid    (complete_valid),
    .complete_response (complete_response),
    .alloc_valid       (alloc_valid),
    .alloc_join        (alloc_join),
    .alloc_join_id     (alloc_join_id),
    .alloc_fence_hit   (alloc_fence_hit),
    .source            (lookup_source),
    .seq               (lookup_seq),
    .slot              (lookup_slot),
    .ctx               (lookup_ctx),
    .page              (lookup_page),
    .offset            (lookup_offset),
    .op                (lookup_op),
    .length_fault      (lookup_length_fault),
    .tag               (lookup_tag)
  );

  atu_bank_miss #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_miss (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .stage_valid        (stage_valid),
    .room               (room),
    .probe_valid        (probe_valid),
    .probe_ctx          (probe_ctx),
    .probe_page         (probe_page),
    .probe_join         (probe_join),
    .probe_join_id      (probe_join_id),
    .probe_result       (probe_result),
    .probe_status       (probe_status),
    .probe_ppn          (probe_ppn),
    .probe_perm         (probe_perm),
    .alloc_valid        (alloc_valid),
    .alloc_join         (alloc_join),
    .alloc_join_id      (alloc_join_id),
    .alloc_fence_hit    (alloc_fence_hit),
    .alloc_source       (lookup_source),
    .alloc_seq          (lookup_seq),
    .alloc_slot         (lookup_slot),
    .alloc_ctx          (lookup_ctx),
    .alloc_page         (lookup_page),
    .alloc_offset       (lookup_offset),
    .alloc_op           (lookup_op),
    .alloc_length_fault (lookup_length_fault),
    .alloc_tag          (lookup_tag),
    .alloc_index        (alloc_index),
    .fence_valid        (broadcast_valid),
    .fence_kind         (broadcast_kind),
    .fence_ctx          (broadcast_ctx),
    .fence_page         (broadcast_page),
    .fence_mask         (fence_mask),
    .rsp_valid          (rsp_valid),
    .rsp_id             (rsp_id),
    .rsp_marked         (rsp_marked),
    .rsp_status         (rsp_status),
    .rsp_ppn            (rsp_ppn),
    .rsp_perm           (rsp_perm),
    .walk_req_valid     (walk_req_valid),
    .walk_req_ready     (walk_req_ready),
    .walk_req_ctx       (walk_req_ctx),
    .walk_req_page      (walk_req_page),
    .walk_req_id        (walk_req_id),
    .fill_idle          (fill_idle),
    .fill_load          (fill_load),
    .fill_alive         (fill_alive),
    .fill_load_index    (fill_load_index),
    .fill_load_ctx      (fill_load_ctx),
    .fill_load_page     (fill_load_page),
    .fill_load_ppn      (fill_load_ppn),
    .fill_load_perm     (fill_load_perm),
    .fill_finish        (fill_finish),
    .fill_finish_index  (fill_finish_index),
    .answer_valid       (answer_valid),
    .answer_response    (answer_response),
    .answer_source      (answer_source),
    .answer_seq         (answer_seq),
    .answer_slot        (answer_slot),
    .answer_backlog     (answer_backlog),
    .answer_grant       (answer_grant)
  );

  atu_bank_pending u_pending (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .complete_valid    (complete_valid),
    .complete_response (complete_response),
    .complete_source   (lookup_source),
    .complete_seq      (lookup_seq),
    .complete_slot     (lookup_slot),
    .answer_valid      (answer_valid),
    .answer_response   (answer_response),
    .answer_source     (answer_source),
    .answer_seq        (answer_seq),
    .answer_slot       (answer_slot),
    .answer_backlog    (answer_backlog),
    .answer_grant      (answer_grant),
    .pull_valid        (pull_valid),
    .pull_source       (pull_source),
    .pull_seq          (pull_seq),
    .pull_slot         (pull_slot),
    .hold_input        (hold_input),
    .cpl_valid         (cpl_valid),
    .cpl_source        (cpl_source),
    .cpl_seq           (cpl_seq),
    .cpl_data          (cpl_data),
    .pulled_valid      (pulled_valid),
    .pulled_source     (pulled_source),
    .pulled_seq        (pulled_seq),
    .pulled_data       (pulled_data),
    .sram_enable       (pending_enable),
    .sram_write        (pending_write),
    .sram_address      (pending_address),
    .sram_write_data   (pending_write_data),
    .sram_read_data    (pending_read_data)
  );

  atu_sram_128x64 u_pending_ram (
    .clk        (clk),
    .enable     (pending_enable),
    .write      (pending_write),
    .address    (pending_address),
    .write_data (pending_write_data),
    .read_data  (pending_read_data)
  );

  always @(posedge clk) begin
    depth_in_range: assert (MISS_DEPTH >= 24 && MISS_DEPTH <= 48);
  end

endmodule
