module atu_bank_miss #(
  parameter int MISS_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [2:0]  stage_valid,
  output logic        room,

  input  logic        probe_valid,
  input  logic [7:0]  probe_ctx,
  input  logic [35:0] probe_page,
  output logic        probe_join,
  output logic [5:0]  probe_join_id,
  output logic        probe_result,
  output logic [3:0]  probe_status,
  output logic [27:0] probe_ppn,
  output logic [3:0]  probe_perm,

  input  logic        alloc_valid,
  input  logic        alloc_join,
  input  logic [5:0]  alloc_join_id,
  input  logic        alloc_fence_hit,
  input  logic [1:0]  alloc_source,
  input  logic [5:0]  alloc_seq,
  input  logic [4:0]  alloc_slot,
  input  logic [7:0]  alloc_ctx,
  input  logic [35:0] alloc_page,
  input  logic [11:0] alloc_offset,
  input  logic [3:0]  alloc_op,
  input  logic        alloc_length_fault,
  input  logic [19:0] alloc_tag,
  output logic [5:0]  alloc_index,

  input  logic        fence_valid,
  input  logic        fence_kind,
  input  logic [7:0]  fence_ctx,
  input  logic [35:0] fence_page,
  input  logic [35:0] fence_mask,

  input  logic        rsp_valid,
  input  logic [5:0]  rsp_id,
  input  logic        rsp_marked,
  input  logic [3:0]  rsp_status,
  input  logic [27:0] rsp_ppn,
  input  logic [3:0]  rsp_perm,

  output logic        walk_req_valid,
  input  logic        walk_req_ready,
  output logic [7:0]  walk_req_ctx,
  output logic [35:0] walk_req_page,
  output logic [5:0]  walk_req_id,

  input  logic        fill_idle,
  output logic        fill_load,
  output logic        fill_alive,
  output logic [5:0]  fill_load_index,
  output logic [7:0]  fill_load_ctx,
  output logic [35:0] fill_load_page,
  output logic [27:0] fill_load_ppn,
  output logic [3:0]  fill_load_perm,
  input  logic        fill_finish,
  input  logic [5:0]  fill_finish_index,

  output logic        answer_valid,
  output logic [63:0] answer_response,
  output logic [1:0]  answer_source,
  output logic [5:0]  answer_seq,
  output logic [4:0]  answer_slot,
  output logic        answer_backlog,
  input  logic        answer_grant
);

  localparam int IW = $clog2(MISS_DEPTH);
  localparam int CW = $clog2(MISS_DEPTH + 1);
  localparam logic [3:0] STATUS_FENCED = 4'd5;
  localparam logic [3:0] STATUS_INVALIDATED = 4'd6;

  typedef logic [MISS_DEPTH-1:0] vector_t;

  // entry control
  vector_t used;
  vector_t pending;
  vector_t ready;
  vector_t done;
  vector_t marked;
  vector_t walk_want;
  vector_t walk_out;
  vector_t fill_due;

  // entry fields
  typedef struct packed {
    logic [1:0]    source;
    logic [5:0]    seq;
    logic [4:0]    slot;
    logic [7:0]    ctx;
    logic [35:0]   page;
    logic [11:0]   offset;
    logic [3:0]    op;
    logic          length_fault;
    logic [19:0]   tag;
    logic [IW-1:0] leader_id;
    logic          leader;
  } request_t;

  typedef struct packed {
    logic [27:0] ppn;
    logic [3:0]  perm;
  } result_t;

  request_t      alloc_request;
  logic [1:0]    entry_source [MISS_DEPTH];
  logic [5:0]    entry_seq [MISS_DEPTH];
  logic [4:0]    entry_slot [MISS_DEPTH];
  logic [7:0]    entry_ctx [MISS_DEPTH];
  logic [35:0]   entry_page [MISS_DEPTH];
  logic [11:0]   entry_offset [MISS_DEPTH];
  logic [3:0]    entry_op [MISS_DEPTH];
  vector_t       entry_length_fault;
  logic [19:0]   entry_tag [MISS_DEPTH];
  logic [IW-1:0] entry_leader_id [MISS_DEPTH];
  vector_t       leader;
  logic [27:0]   entry_ppn [MISS_DEPTH];
  logic [3:0]    entry_perm [MISS_DEPTH];
  logic [3:0]    entry_status [MISS_DEPTH];

  // events of this cycle
  vector_t free_entries;
  vector_t alloc_onehot;
  vector_t alloc_vector;
  vector_t range_hit;
  vector_t entry_rsp;
  vector_t fence_hit;
  vector_t rsp_hit;
  vector_t kind0;
  vector_t kind1;
  logic    alloc_rsp;
  logic    rsp_failed;
  vector_t answer_take;
  vector_t walk_take;
  vector_t walk_sent;
  vector_t walk_presented;
  vector_t walk_cancel;
  vector_t fill_finished;

  // state with this cycle's allocation in place
  vector_t cur_pending;
  vector_t cur_ready;
  vector_t cur_done;
  vector_t cur_marked;
  vector_t cur_leader;
  vector_t cur_walk_want;
  vector_t cur_walk_out;
  vector_t cur_fill_due;
  vector_t waiting;
  vector_t entry_queued;
  vector_t queued;
  logic    alloc_queued;
  logic    leader_covered;

  vector_t outcome_invalidate;
  vector_t outcome_resolve;
  vector_t outcome_withdrawn;
  vector_t outcome_capture;
  vector_t outcome_refence;
  vector_t outcome_unsent;
  vector_t status_write;

  vector_t used_next;
  vector_t pending_next;
  vector_t ready_next;
  vector_t done_next;
  vector_t marked_next;
  vector_t walk_want_next;
  vector_t walk_out_next;
  vector_t fill_due_next;

  // probe
  vector_t probe_match;
  vector_t probe_done;
  vector_t probe_wait;
  vector_t probe_done_q;
  logic [IW-1:0] probe_wait_id;

  // pickers and read ports
  vector_t answer_grant_vector;
  logic    answer_any;
  logic    answer_choose;
  logic    answer_chosen;
  vector_t answer_select;
  logic    answer_load;
  vector_t walk_grant;
  logic    walk_any;
  logic    walk_load;
  logic    walk_hit;
  vector_t fill_grant;
  logic    fill_any;
  logic    choose_fill;
  logic    choose_walk;
  logic [IW-1:0] chosen_index;
  logic    leader_chosen;
  logic    leader_for_fill;
  logic    leader_done;
  vector_t leader_select;
  logic [IW-1:0] leader_index;
  logic    still_due;
  logic    still_wanted;
  logic [7:0]  leader_ctx;
  logic [35:0] leader_page;

  logic [3:0]  answer_status;
  logic [27:0] answer_ppn;
  logic [3:0]  answer_perm;
  logic [3:0]  answer_op;
  logic [11:0] answer_offset;
  logic        answer_length_fault;
  logic [19:0] answer_tag;
  logic [1:0]  answer_source_next;
  logic [5:0]  answer_seq_next;
  logic [4:0]  answer_slot_next;
  logic [63:0] answer_formatted;
  logic        answer_clk;
  logic [63:0] answer_stored;
  logic        answer_invalidated;
  logic        answer_fenced;

  logic [CW-1:0] used_count;
  logic [CW-1:0] used_total;
  logic          alloc_last;
  logic [CW+1:0] occupancy;

  // allocation into the lowest free entry; the reservation guarantees one
  assign free_entries = ~used;
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < MISS_DEPTH; i++) begin
      alloc_onehot[i] = free_entries[i] && !taken;
      taken = taken || free_entries[i];
    end
  end
  assign alloc_vector = alloc_valid ? alloc_onehot : '0;

  always_comb begin
    alloc_index = '0;
    for (int i = 0; i < MISS_DEPTH; i++) begin
      if (alloc_onehot[i])
        alloc_index = alloc_index | 6'(i);
    end
  end

  // per-entry compares
  for (genvar i = 0; i < MISS_DEPTH; i++) begin : g_compare
    atu_bank_range u_range (
      .enable     (fence_valid && used[i]),
      .ctx        (entry_ctx[i]),
      .page       (entry_page[i]),
      .range_ctx  (fence_ctx),
      .range_page (fence_page),
      .range_mask (fence_mask),
      .match      (range_hit[i])
    );

    assign entry_rsp[i] = rsp_valid && used[i] && (6'(entry_leader_id[i]) == rsp_id);
    assign entry_queued[i] = used[i] && walk_want[entry_leader_id[i]];
    assign probe_match[i] = probe_valid && used[i] && !marked[i] && entry_ctx[i] == probe_ctx && entry_page[i] == probe_page;
  end

  // events
  assign alloc_rsp = rsp_valid && alloc_join && alloc_join_id == rsp_id;
  assign fence_hit = (range_hit & ~alloc_vector) | (alloc_fence_hit ? alloc_vector : '0);
  assign rsp_hit = (entry_rsp & ~alloc_vector) | (alloc_rsp ? alloc_vector : '0);
  assign kind0 = fence_kind ? '0 : fence_hit;
  assign kind1 = fence_kind ? fence_hit : '0;
  assign rsp_failed = rsp_status != 4'd0;
  assign answer_take = answer_load ? answer_select : '0;
  assign walk_take = walk_load ? leader_select : '0;
  assign walk_sent = walk_take & ~fence_hit;
  assign leader_covered = (leader_select & fence_hit) != '0;
  assign fill_finished = fill_finish ? (vector_t'(1) << fill_finish_index) : '0;

  always_comb begin
    for (int i = 0; i < MISS_DEPTH; i++)
      walk_presented[i] = walk_req_valid && walk_req_id == 6'(i);
  end

  // the walk on offer is withdrawn when an invalidation covers it before the walker takes it
  atu_bank_range u_range_walk (
    .enable     (fence_valid && !fence_kind && walk_req_valid),
    .ctx        (walk_req_ctx),
    .page       (walk_req_page),
    .range_ctx  (fence_ctx),
    .range_page (fence_page),
    .range_mask (fence_mask),
    .match      (walk_hit)
  );

  assign walk_cancel = (walk_hit && !walk_req_ready) ? walk_presented : '0;

  assign cur_pending = pending | alloc_vector;
  assign cur_ready = ready & ~alloc_vector;
  assign cur_done = done & ~alloc_vector;
  assign cur_marked = marked & ~alloc_vector;
  assign cur_leader = (leader & ~alloc_vector) | (alloc_join ? '0 : alloc_vector);
  assign cur_walk_want = (walk_want & ~alloc_vector) | (alloc_join ? '0 : alloc_vector);
  assign cur_walk_out = walk_out & ~alloc_vector;
  assign cur_fill_due = fill_due & ~alloc_vector;
  assign waiting = cur_pending & ~cur_ready;

  // entries whose walk request has not yet been on the pins
  assign alloc_queued = !alloc_join || walk_want[alloc_join_id[IW-1:0]];
  assign queued = (entry_queued & ~alloc_vector) | (alloc_queued ? alloc_vector : '0);

  // A walk fence cannot tell the failing walk's own entries from others once their walk has left
  // the bank, so a waiting entry that it covers keeps waiting: its walk returns unmarked and failed only
  // if it is the failing walk. A walk still queued here is never the failing one, and the walker never
  // compares the range with it, so it is dropped and its entries are answered at once.
  assign outcome_invalidate = kind0 & cur_pending;
  assign outcome_resolve = ~kind0 & rsp_hit & waiting & (cur_marked | kind1);
  assign outcome_withdrawn = ~fence_hit & rsp_hit & waiting & ~cur_marked & (rsp_marked ? '1 : '0);
  assign outcome_capture = ~fence_hit & rsp_hit & waiting & ~cur_marked & (rsp_marked ? '0 : '1);
  assign outcome_refence = kind1 & cur_pending & cur_ready & ~cur_marked;
  assign outcome_unsent = kind1 & waiting & queued;
  assign status_write = outcome_invalidate | outcome_resolve | outcome_withdrawn | outcome_capture | outcome_refence | outcome_unsent;

  assign ready_next = cur_ready | outcome_invalidate | outcome_resolve | outcome_withdrawn | outcome_capture | outcome_unsent;
  assign done_next = cur_done | outcome_capture;
  assign marked_next = cur_marked | fence_hit | outcome_withdrawn;
  assign pending_next = cur_pending & ~answer_take;
  assign walk_want_next = cur_walk_want & ~walk_take & ~fence_hit;
  assign walk_out_next = (cur_walk_out | walk_sent) & ~rsp_hit & ~walk_cancel;
  assign fill_due_next = (cur_fill_due | (outcome_capture & cur_leader & (rsp_failed ? '0 : '1))) & ~fence_hit & ~fill_finished;
  assign used_next = pending_next | walk_want_next | walk_out_next | fill_due_next;

  // flags of a free entry are left as they are; every use is qualified by used
  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      pending <= '0;
      ready <= '0;
      done <= '0;
      marked <= '0;
      walk_want <= '0;
      walk_out <= '0;
      fill_due <= '0;
    end
    else begin
      used <= used_next;
      pending <= pending_next;
      ready <= ready_next;
      done <= done_next;
      marked <= marked_next;
      walk_want <= walk_want_next;
      walk_out <= walk_out_next;
      fill_due <= fill_due_next;
    end
  end

  // entry fields
  always_comb begin
    alloc_request.source = alloc_source;
    alloc_request.seq = alloc_seq;
    alloc_request.slot = alloc_slot;
    alloc_request.ctx = alloc_ctx;
    alloc_request.page = alloc_page;
    alloc_request.offset = alloc_offset;
    alloc_request.op = alloc_op;
    alloc_request.length_fault = alloc_length_fault;
    alloc_request.tag = alloc_tag;
    alloc_request.leader_id = alloc_join ? alloc_join_id[IW-1:0] : alloc_index[IW-1:0];
    alloc_request.leader = !alloc_join;
  end

  for (genvar i = 0; i < MISS_DEPTH; i++) begin : g_entry
    request_t   request;
    result_t    result;
    logic [3:0] status_next;

    atu_bank_register #(
      .WIDTH ($bits(request_t))
    ) u_request (
      .clk         (clk),
      .enable      (alloc_vector[i]),
      .test_enable (scan_en),
      .d           (alloc_request),
      .q           (request)
    );

    atu_bank_register #(
      .WIDTH ($bits(result_t))
    ) u_result (
      .clk         (clk),
      .enable      (outcome_capture[i]),
      .test_enable (scan_en),
      .d           ({rsp_ppn, rsp_perm}),
      .q           (result)
    );

    assign entry_source[i] = request.source;
    assign entry_seq[i] = request.seq;
    assign entry_slot[i] = request.slot;
    assign entry_ctx[i] = request.ctx;
    assign entry_page[i] = request.page;
    assign entry_offset[i] = request.offset;
    assign entry_op[i] = request.op;
    assign entry_length_fault[i] = request.length_fault;
    assign entry_tag[i] = request.tag;
    assign entry_leader_id[i] = request.leader_id;
    assign leader[i] = request.leader;
    assign entry_ppn[i] = result.ppn;
    assign entry_perm[i] = result.perm;

    always_comb begin
      if (outcome_invalidate[i] || outcome_withdrawn[i])
        status_next = STATUS_INVALIDATED;
      else if (outcome_capture[i])
        status_next = rsp_status;
      else if (outcome_resolve[i] && !rsp_marked && rsp_failed)
        status_next = rsp_status;
      else
        status_next = STATUS_FENCED;
    end

    always_ff @(posedge clk) begin
      if (status_write[i])
        entry_status[i] <= status_next;
    end
  end

  // cycle 4 probe; its outcome is used by the lookup in cycle 5
  assign probe_done = probe_match & (done | (rsp_marked ? '0 : entry_rsp));
  assign probe_wait = probe_match & ~done & ~entry_rsp;

  always_comb begin
    probe_wait_id = '0;
    for (int i = 0; i < MISS_DEPTH; i++) begin
      if (probe_wait[i])
        probe_wait_id = probe_wait_id | entry_leader_id[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_done_q <= '0;
      probe_join <= 1'b0;
      probe_result <= 1'b0;
    end
    else begin
      probe_done_q <= probe_done;
      probe_join <= probe_wait != '0;
      probe_result <= probe_done != '0;
    end
  end

  always_ff @(posedge clk) begin
    probe_join_id <= 6'(probe_wait_id);
  end

  always_comb begin
    probe_status = '0;
    probe_ppn = '0;
    probe_perm = '0;
    for (int i = 0; i < MISS_DEPTH; i++) begin
      if (probe_done_q[i]) begin
        probe_status = probe_status | entry_status[i];
        probe_ppn = probe_ppn | entry_ppn[i];
        probe_perm = probe_perm | entry_perm[i];
      end
    end
  end

  // answers: an entry is chosen in one cycle and read out in the next
  atu_bank_pick #(.WIDTH(MISS_DEPTH)) u_answer_pick (
    .clk     (clk),
    .rst     (rst),
    .request (used & pending & ready & ~answer_select),
    .advance (answer_choose),
    .grant   (answer_grant_vector),
    .any     (answer_any)
  );

  assign answer_load = answer_chosen && (!answer_valid || answer_grant);
  assign answer_choose = (!answer_chosen || answer_load) && answer_any;
  assign answer_backlog = answer_chosen;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_chosen <= 1'b0;
      answer_select <= '0;
    end
    else if (answer_choose) begin
      answer_chosen <= 1'b1;
      answer_select <= answer_grant_vector;
    end
    else if (answer_load) begin
      answer_chosen <= 1'b0;
      answer_select <= '0;
    end
  end

  always_comb begin
    answer_status = '0;
    answer_ppn = '0;
    answer_perm = '0;
    answer_op = '0;
    answer_offset = '0;
    answer_length_fault = 1'b0;
    answer_tag = '0;
    answer_source_next = '0;
    answer_seq_next = '0;
    answer_slot_next = '0;
    for (int i = 0; i < MISS_DEPTH; i++) begin
      if (answer_select[i]) begin
        answer_status = answer_status | entry_status[i];
        answer_ppn = answer_ppn | entry_ppn[i];
        answer_perm = answer_perm | entry_perm[i];
        answer_op = answer_op | entry_op[i];
        answer_offset = answer_offset | entry_offset[i];
        answer_length_fault = answer_length_fault | entry_length_fault[i];
        answer_tag = answer_tag | entry_tag[i];
        answer_source_next = answer_source_next | entry_source[i];
        answer_seq_next = answer_seq_next | entry_seq[i];
        answer_slot_next = answer_slot_next | entry_slot[i];
      end
    end
  end

  atu_bank_respond u_respond (
    .status       (answer_status),
    .ppn          (answer_ppn),
    .perm         (answer_perm),
    .op           (answer_op),
    .offset       (answer_offset),
    .length_fault (answer_length_fault),
    .tag          (answer_tag),
    .response     (answer_formatted)
  );

  atu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  // an entry answered in the cycle a range covers it still leaves with the error
  always_ff @(posedge answer_clk) begin
    answer_stored <= answer_formatted;
    answer_source <= answer_source_next;
    answer_seq <= answer_seq_next;
    answer_slot <= answer_slot_next;
    answer_invalidated <= !fence_kind && (answer_select & range_hit) != '0;
    answer_fenced <= fence_kind && (answer_select & range_hit) != '0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      answer_valid <= 1'b0;
    else
      answer_valid <= answer_load || (answer_valid && !answer_grant);
  end

  always_comb begin
    answer_response = answer_stored;
    if (answer_invalidated || answer_fenced) begin
      answer_response[63:60] = answer_invalidated ? STATUS_INVALIDATED : STATUS_FENCED;
      answer_response[59:20] = '0;
    end
  end

  // walk requests and fills: a leader is chosen in one cycle and its page read in the next
  atu_bank_pick #(.WIDTH(MISS_DEPTH)) u_walk_pick (
    .clk     (clk),
    .rst     (rst),
    .request (used & walk_want & ~leader_select),
    .advance (choose_walk),
    .grant   (walk_grant),
    .any     (walk_any)
  );

  atu_bank_pick #(.WIDTH(MISS_DEPTH)) u_fill_pick (
    .clk     (clk),
    .rst     (rst),
    .request (used & fill_due),
    .advance (choose_fill),
    .grant   (fill_grant),
    .any     (fill_any)
  );

  // A fill chosen as a range covers its entry is dropped in the fill's first cycle, when the
  // entry no longer owes a fill. A walk request loaded in that cycle is never shown on the pins.
  // A walk leader that waits for the offered walk request to be taken gives way to a due fill:
  // it stays wanted and is chosen again, so no fill waits on the walk request interface.
  assign still_due = (leader_select & fill_due) != '0;
  assign still_wanted = (leader_select & walk_want) != '0;
  assign fill_load = leader_chosen && leader_for_fill && still_due;
  assign walk_load = leader_chosen && !leader_for_fill && still_wanted && (!walk_req_valid || walk_req_ready);
  assign leader_done = leader_chosen && (leader_for_fill || !still_wanted || !walk_req_valid || walk_req_ready);
  assign choose_fill = fill_any && fill_idle && !(leader_chosen && leader_for_fill);
  assign choose_walk = (!leader_chosen || leader_done) && walk_any && !choose_fill;

  always_comb begin
    chosen_index = '0;
    for (int i = 0; i < MISS_DEPTH; i++) begin
      if (choose_fill ? fill_grant[i] : walk_grant[i])
        chosen_index = chosen_index | IW'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      leader_chosen <= 1'b0;
      leader_select <= '0;
    end
    else if (choose_fill || choose_walk) begin
      leader_chosen <= 1'b1;
      leader_select <= choose_fill ? fill_grant : walk_grant;
    end
    else if (leader_done) begin
      leader_chosen <= 1'b0;
      leader_select <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (choose_fill || choose_walk) begin
      leader_for_fill <= choose_fill;
      leader_index <= chosen_index;
    end
  end

  always_comb begin
    leader_ctx = '0;
    leader_page = '0;
    fill_load_ppn = '0;
    fill_load_perm = '0;
    for (int i = 0; i < MISS_DEPTH; i++) begin
      if (leader_select[i]) begin
        leader_ctx = leader_ctx | entry_ctx[i];
        leader_page = leader_page | entry_page[i];
        fill_load_ppn = fill_load_ppn | entry_ppn[i];
        fill_load_perm = fill_load_perm | entry_perm[i];
      end
    end
  end

  assign fill_load_index = 6'(leader_index);
  assign fill_load_ctx = leader_ctx;
  assign fill_load_page = leader_page;
  assign fill_alive = fill_due[fill_finish_index[IW-1:0]];

  always_ff @(posedge clk) begin
    if (rst)
      walk_req_valid <= 1'b0;
    else
      walk_req_valid <= (walk_load && !leader_covered) || (walk_req_valid && !walk_req_ready && !walk_hit);
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_req_ctx <= leader_ctx;
      walk_req_page <= leader_page;
      walk_req_id <= 6'(leader_index);
    end
  end

  always_comb begin
    used_total = '0;
    for (int i = 0; i < MISS_DEPTH; i++)
      used_total = used_total + CW'(used[i]);
  end

  // input stops when used entries and lookups in flight would take every entry
  always_ff @(posedge clk) begin
    if (rst) begin
      used_count <= '0;
      alloc_last <= 1'b0;
    end
    else begin
      used_count <= used_total;
      alloc_last <= alloc_valid;
    end
  end

  assign occupancy = (CW+2)'(used_count) + (CW+2)'(alloc_last) + (CW+2)'(stage_valid[0]) + (CW+2)'(stage_valid[1]) + (CW+2)'(stage_valid[2]);
  assign room = occupancy < (CW+2)'(MISS_DEPTH);

  // invariants
  logic walk_shown;

  always_ff @(posedge clk)
    walk_shown <= !rst && walk_load && !leader_covered;

  always @(posedge clk) begin
    if (!rst) begin
      shown_walk_unmarked: assert (!(walk_shown && marked[walk_req_id[IW-1:0]]));
      reservation_held: assert (!(alloc_valid && free_entries == '0));
      walk_result_owned: assert (!(rsp_valid && entry_rsp == '0 && !alloc_rsp));
      marks_agree: assert (outcome_withdrawn == '0);
      join_in_range: assert (!(alloc_valid && alloc_join && alloc_join_id >= 6'(MISS_DEPTH)));
    end
  end

  for (genvar i = 0; i < MISS_DEPTH; i++) begin : g_check
    logic [IW-1:0] group;

    assign group = entry_leader_id[i];

    always @(posedge clk) begin
      if (!rst) begin
        walk_for_waiting: assert (!(used[i] && pending[i] && !ready[i] && !(used[group] && leader[group] && (walk_want[group] || walk_out[group]))));
        marked_walk_left_bank: assert (!(used[i] && pending[i] && !ready[i] && marked[i] && walk_want[group]));
        one_walk_per_page: assert (!(alloc_valid && !alloc_join && used[i] && !marked[i] && entry_ctx[i] == alloc_ctx && entry_page[i] == alloc_page));
      end
    end
  end

endmodule
