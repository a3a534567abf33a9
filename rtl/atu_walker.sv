module atu_walker (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [7:0]      walk_req_valid,
  output logic [7:0]      walk_req_ready,
  input  logic [8*8-1:0]  walk_req_ctx,
  input  logic [8*36-1:0] walk_req_page,
  input  logic [8*6-1:0]  walk_req_id,
  output logic [7:0]      walk_rsp_valid,
  output logic [5:0]      walk_rsp_id,
  output logic            walk_rsp_marked,
  output logic [3:0]      walk_rsp_status,
  output logic [27:0]     walk_rsp_ppn,
  output logic [3:0]      walk_rsp_perm,
  input  logic [27:0]     context_base,
  output logic            walk_fence_valid,
  input  logic            walk_fence_ready,
  output logic [7:0]      walk_fence_ctx,
  output logic [35:0]     walk_fence_page,
  output logic [5:0]      walk_fence_size,
  input  logic            fence_valid,
  input  logic [7:0]      fence_ctx,
  input  logic [35:0]     fence_page,
  input  logic [35:0]     fence_keep,
  output logic            m_axi_arvalid,
  input  logic            m_axi_arready,
  output logic [39:0]     m_axi_araddr,
  output logic [2:0]      m_axi_arid,
  input  logic            m_axi_rvalid,
  output logic            m_axi_rready,
  input  logic [127:0]    m_axi_rdata,
  input  logic [2:0]      m_axi_rid,
  input  logic [1:0]      m_axi_rresp,
  input  logic            m_axi_rlast
);

  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_READ = 3'd1;
  localparam logic [2:0] SLOT_WAIT = 3'd2;
  localparam logic [2:0] SLOT_DONE = 3'd3;
  localparam logic [2:0] SLOT_FENCE = 3'd4;
  localparam logic [2:0] SLOT_FENCED = 3'd5;
  localparam logic [2:0] SLOT_DRAIN = 3'd6;

  localparam logic [2:0] LEVEL_CONTEXT = 3'd4;

  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_PAGE_FAULT = 2'd1;
  localparam logic [1:0] STATUS_BUS_ERROR = 2'd2;

  // lowest request, each grant bit decided in parallel
  function automatic logic [7:0] first_one(input logic [7:0] field);
    logic [7:0] grant;
    for (int i = 0; i < 8; i++)
      grant[i] = field[i] && (field & ((8'd1 << i) - 8'd1)) == 8'd0;
    return grant;
  endfunction

  // one-hot grant to the first requester after the last winner
  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [2:0] last);
    logic [7:0] above;
    above = request & ~((8'd2 << last) - 8'd1);
    return above != 8'd0 ? first_one(above) : first_one(request);
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i])
        index = index | 3'(i);
    end
    return index;
  endfunction

  function automatic logic [7:0] decode(input logic [2:0] index);
    logic [7:0] onehot;
    onehot = 8'd0;
    onehot[index] = 1'b1;
    return onehot;
  endfunction

  // nine bits of the entry index for each read
  function automatic logic [8:0] entry_index(input logic [2:0] level, input logic [7:0] ctx, input logic [35:0] page);
    logic [8:0] index;
    case (level)
      3'd3:
        index = page[35:27];
      3'd2:
        index = page[26:18];
      3'd1:
        index = page[17:9];
      3'd0:
        index = page[8:0];
      default:
        index = {1'b0, ctx};
    endcase
    return index;
  endfunction

  function automatic logic entry_half(input logic [2:0] level, input logic [7:0] ctx, input logic [35:0] page);
    logic [8:0] index;
    index = entry_index(level, ctx, page);
    return index[0];
  endfunction

  // pages kept when a level fails, as log2 of the fenced size
  function automatic logic [5:0] level_size(input logic [2:0] level);
    logic [5:0] size;
    case (level)
      3'd3:
        size = 6'd27;
      3'd2:
        size = 6'd18;
      3'd1:
        size = 6'd9;
      3'd0:
        size = 6'd0;
      default:
        size = 6'd36;
    endcase
    return size;
  endfunction

  function automatic logic [35:0] level_keep(input logic [2:0] level);
    logic [35:0] keep;
    case (level)
      3'd3:
        keep = {{9{1'b1}}, 27'd0};
      3'd2:
        keep = {{18{1'b1}}, 18'd0};
      3'd1:
        keep = {{27{1'b1}}, 9'd0};
      3'd0:
        keep = {36{1'b1}};
      default:
        keep = 36'd0;
    endcase
    return keep;
  endfunction

  // walk slots
  logic [7:0][2:0]  slot_state;
  logic [7:0]       slot_marked;
  logic [7:0][2:0]  slot_level;
  logic [7:0][2:0]  slot_bank;
  logic [7:0][5:0]  slot_id;
  logic [7:0][7:0]  slot_ctx;
  logic [7:0][35:0] slot_page;
  logic [7:0][27:0] slot_ppn;
  logic [7:0][3:0]  slot_perm;
  logic [7:0][1:0]  slot_status;

  logic [7:0][35:0] slot_line;
  logic [7:0]       slot_high;
  logic [7:0]       slot_half;
  logic [7:0]       next_half;
  logic [7:0]       slot_free;
  logic [8:0]       next_index;

  // 16-byte line of the next read, and which half of it holds the entry
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      next_index = entry_index(slot_level[s], slot_ctx[s], slot_page[s]);
      slot_line[s] = {slot_ppn[s], next_index[8:1]};
      slot_high[s] = next_index[0];
      next_half[s] = entry_half(slot_level[s] - 3'd1, slot_ctx[s], slot_page[s]);
      slot_free[s] = slot_state[s] == SLOT_FREE;
    end
  end

  // bank requests, registered where they enter
  logic [7:0]       offer_valid;
  logic [7:0][7:0]  offer_ctx;
  logic [7:0][35:0] offer_page;
  logic [7:0][5:0]  offer_id;

  // with the range of the cycle in which they were on the pins
  logic        offer_range_valid;
  logic [7:0]  offer_range_ctx;
  logic [35:0] offer_range_page;
  logic [35:0] offer_range_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 8'd0;
      offer_range_valid <= 1'b0;
    end else begin
      offer_valid <= walk_req_valid;
      offer_range_valid <= fence_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      offer_ctx[b] <= walk_req_ctx[8*b +: 8];
      offer_page[b] <= walk_req_page[36*b +: 36];
      offer_id[b] <= walk_req_id[6*b +: 6];
    end
    offer_range_ctx <= fence_ctx;
    offer_range_page <= fence_page;
    offer_range_keep <= fence_keep;
  end

  // broadcast range compare
  logic [7:0]  offer_hit;
  logic [7:0]  slot_hit;

  // the walk whose own fence is on the broadcast is not marked by it
  always_comb begin
    for (int b = 0; b < 8; b++)
      offer_hit[b] = offer_range_valid && offer_ctx[b] == offer_range_ctx && ((offer_page[b] ^ offer_range_page) & offer_range_keep) == 36'd0;
    for (int s = 0; s < 8; s++)
      slot_hit[s] = fence_valid && !slot_free[s] && !(slot_state[s] == SLOT_FENCE && walk_fence_ready) && slot_ctx[s] == fence_ctx && ((slot_page[s] ^ fence_page) & fence_keep) == 36'd0;
  end

  // Requests are granted from the offer registers. The grant reaches a bank's ready pin a cycle later
  // through a register of its own, and the walker sees the transfer in the offer registers a cycle
  // after that, in the take cycle, so a bank is not granted again until its take cycle has passed.
  logic [7:0] grant_bank;
  logic [7:0] grant_slot;
  logic [7:0] pass_bank_inverted;
  logic [7:0] pass_slot;
  logic [7:0] take_bank;
  logic [7:0] take_slot;
  logic [2:0] request_last;
  logic [7:0] request_open;
  logic [7:0] request_pick;
  logic [3:0] request_slot_pick;
  logic       request_grant;
  logic       take_valid;

  always_comb begin
    request_open = slot_free & ~(grant_slot | pass_slot | take_slot);
    request_slot_pick = 4'd0;
    for (int s = 7; s >= 0; s--) begin
      if (request_open[s])
        request_slot_pick = {1'b1, 3'(s)};
    end
    request_pick = round_robin(offer_valid & ~(grant_bank | ~pass_bank_inverted | take_bank), request_last);
    request_grant = request_pick != 8'd0 && request_slot_pick[3];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_bank <= 8'd0;
      grant_slot <= 8'd0;
      request_last <= 3'd7;
    end else begin
      grant_bank <= request_grant ? request_pick : 8'd0;
      grant_slot <= request_grant ? decode(request_slot_pick[2:0]) : 8'd0;
      if (request_grant)
        request_last <= encode(request_pick);
    end
  end

  // The ready registers drive the bank pins alone, so that each can sit near its bank. The walker
  // follows them by a copy kept inverted, since synthesis merges equal registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_req_ready <= 8'd0;
      pass_bank_inverted <= 8'hff;
      pass_slot <= 8'd0;
      take_bank <= 8'd0;
      take_slot <= 8'd0;
    end else begin
      walk_req_ready <= grant_bank;
      pass_bank_inverted <= ~grant_bank;
      pass_slot <= grant_slot;
      take_bank <= ~pass_bank_inverted;
      take_slot <= pass_slot;
    end
  end

  // the two copies agree in reset too, from the first reset edge on
  logic reset_seen;

  always_ff @(posedge clk)
    reset_seen <= rst;

  assert property (@(posedge clk) (rst && !reset_seen) || pass_bank_inverted == ~walk_req_ready);

  // A broadcast over a request still offered marks its walk. The bank's fields hold while it waits,
  // and a withdrawal leaves its valid low for a cycle, which ends the mark.
  logic [7:0] offer_marked;

  always_ff @(posedge clk) begin
    if (rst)
      offer_marked <= 8'd0;
    else
      offer_marked <= offer_valid & ~take_bank & (offer_marked | offer_hit);
  end

  logic [7:0]  take_ctx;
  logic [35:0] take_page;
  logic [5:0]  take_id;
  logic        take_seen;
  logic        take_hit;
  logic        take_marked;

  // take_bank is one-hot, so it selects the offer directly
  always_comb begin
    take_ctx = 8'd0;
    take_page = 36'd0;
    take_id = 6'd0;
    take_seen = 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (take_bank[b]) begin
        take_ctx = take_ctx | offer_ctx[b];
        take_page = take_page | offer_page[b];
        take_id = take_id | offer_id[b];
        take_seen = take_seen | offer_marked[b] | offer_hit[b];
      end
    end
    take_hit = fence_valid && take_ctx == fence_ctx && ((take_page ^ fence_page) & fence_keep) == 36'd0;
    take_marked = take_seen | take_hit;
  end

  assign take_valid = |(offer_valid & take_bank);

  // read address channel
  logic [7:0]       read_request;
  logic [7:0]       read_pick;
  logic [2:0]       read_last;
  logic             read_waiting;
  logic             read_take;
  logic [35:0]      read_line;
  logic [1:0]       queue_valid;
  logic [1:0][35:0] queue_line;
  logic [1:0][2:0]  queue_id;
  logic             queue_in;
  logic             queue_out;
  logic             queue_out_inverted;
  logic             queue_pop;

  always_comb begin
    for (int s = 0; s < 8; s++)
      read_request[s] = slot_state[s] == SLOT_READ && !slot_marked[s];
    read_pick = round_robin(read_request, read_last);
    read_waiting = read_request != 8'd0;
  end

  always_comb begin
    read_line = 36'd0;
    for (int s = 0; s < 8; s++) begin
      if (read_pick[s])
        read_line = read_line | slot_line[s];
    end
  end

  // Addresses wait in two entries and the channel shows the older one. m_axi_arready from the east
  // pins reaches only the entry valid bits and the output pointer, so it steers no address register.
  assign read_take = !queue_valid[queue_in] && read_waiting;
  assign queue_pop = queue_valid[queue_out] && m_axi_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 2'b00;
      queue_in <= 1'b0;
      queue_out <= 1'b0;
      read_last <= 3'd7;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (read_take && queue_in == 1'(e))
          queue_valid[e] <= 1'b1;
        else if (queue_pop && queue_out == 1'(e))
          queue_valid[e] <= 1'b0;
      end
      if (read_take) begin
        queue_in <= !queue_in;
        read_last <= encode(read_pick);
      end
      if (queue_pop)
        queue_out <= !queue_out;
    end
  end

  // The output pointer selects 40 bits, so the address has a copy of the pointer of its own, kept
  // inverted since synthesis merges equal registers.
  always_ff @(posedge clk) begin
    if (rst)
      queue_out_inverted <= 1'b1;
    else if (queue_pop)
      queue_out_inverted <= !queue_out_inverted;
  end

  assert property (@(posedge clk) rst || queue_out_inverted == !queue_out);

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic        load_clk;
    logic [35:0] stored_line;
    logic [2:0]  stored_id;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_take && queue_in == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      stored_line <= read_line;
      stored_id <= encode(read_pick);
    end

    assign queue_line[e] = stored_line;
    assign queue_id[e] = stored_id;
  end

  assign m_axi_arvalid = queue_valid[queue_out];
  assign m_axi_araddr = {queue_line[!queue_out_inverted], 4'd0};
  assign m_axi_arid = queue_id[queue_out];

  // read data, registered at the pins
  logic         data_ready;
  logic         beat_valid;
  logic [2:0]   beat_id;
  logic [127:0] beat_data;
  logic [1:0]   beat_resp;
  logic         beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      data_ready <= 1'b1;
      beat_valid <= m_axi_rvalid && data_ready;
    end
  end

  // payload loads every cycle and counts only with beat_valid
  always_ff @(posedge clk) begin
    beat_id <= m_axi_rid;
    beat_data <= m_axi_rdata;
    beat_resp <= m_axi_rresp;
    beat_last <= m_axi_rlast;
  end

  assign m_axi_rready = data_ready;

  // entry check
  logic        beat_high;
  logic [63:0] beat_entry;
  logic [1:0]  half_fault;
  logic        beat_fault;
  logic [1:0]  beat_status;

  // Both halves are checked while the slot's half is looked up from the beat's id, which comes from
  // the east pins, and the half then picks one result instead of steering the 64-bit compare.
  always_comb begin
    beat_high = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (beat_id == 3'(s))
        beat_high = beat_high | slot_half[s];
    end
    for (int h = 0; h < 2; h++)
      half_fault[h] = !beat_data[64*h] || beat_data[64*h+5 +: 7] != 7'd0 || beat_data[64*h+40 +: 24] != 24'd0;
    beat_entry = beat_high ? beat_data[127:64] : beat_data[63:0];
    beat_fault = half_fault[beat_high];
    if (beat_resp != 2'b00 || !beat_last)
      beat_status = STATUS_BUS_ERROR;
    else if (beat_fault)
      beat_status = STATUS_PAGE_FAULT;
    else
      beat_status = STATUS_GOOD;
  end

  // The checked beat reaches its slot a cycle later, as if the read had taken a cycle longer. The slot
  // waits meanwhile, so a marked result in that cycle sends it to drain the beat as before.
  logic [7:0]  check_slot;
  logic [1:0]  check_status;
  logic [27:0] check_ppn;
  logic [3:0]  check_perm;

  always_ff @(posedge clk) begin
    if (rst)
      check_slot <= 8'd0;
    else
      check_slot <= beat_valid ? decode(beat_id) : 8'd0;
  end

  always_ff @(posedge clk) begin
    check_status <= beat_status;
    check_ppn <= beat_entry[39:12];
    check_perm <= beat_entry[4:1];
  end

  // fence requests of failed walks
  logic       fence_request_valid;
  logic [2:0] fence_last;
  logic [7:0] fence_request;
  logic [7:0] fence_pick;
  logic       fence_pick_hit;
  logic       fence_drop;
  logic       fence_load;
  logic       fence_take;

  always_comb begin
    fence_drop = 1'b0;
    for (int s = 0; s < 8; s++) begin
      fence_request[s] = slot_state[s] == SLOT_DONE && slot_status[s] != STATUS_GOOD && !slot_marked[s];
      if (slot_state[s] == SLOT_FENCE && slot_hit[s])
        fence_drop = 1'b1;
    end
    fence_pick = round_robin(fence_request, fence_last);
    fence_pick_hit = (fence_pick & slot_hit) != 8'd0;
  end

  // A walk marked while its request waits withdraws it. The configuration unit never takes a request in
  // the cycle after a broadcast that overlapped it, so the withdrawal is always in time.
  assign fence_load = !fence_request_valid || walk_fence_ready;
  assign fence_take = fence_load && fence_pick != 8'd0 && !fence_pick_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      fence_request_valid <= 1'b0;
      fence_last <= 3'd7;
    end else begin
      if (fence_load)
        fence_request_valid <= fence_take;
      else if (fence_drop)
        fence_request_valid <= 1'b0;
      if (fence_take)
        fence_last <= encode(fence_pick);
    end
  end

  // the slot holds its fields while its request waits, so the payload is read from it
  logic [7:0] fence_slot;
  logic [2:0] fence_level;

  always_ff @(posedge clk) begin
    if (fence_take)
      fence_slot <= fence_pick;
  end

  always_comb begin
    walk_fence_ctx = 8'd0;
    walk_fence_page = 36'd0;
    fence_level = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (fence_slot[s]) begin
        walk_fence_ctx = walk_fence_ctx | slot_ctx[s];
        walk_fence_page = walk_fence_page | slot_page[s];
        fence_level = fence_level | slot_level[s];
      end
    end
    walk_fence_page = walk_fence_page & level_keep(fence_level);
    walk_fence_size = level_size(fence_level);
  end

  assign walk_fence_valid = fence_request_valid;

  // results to the banks; a marked walk answers at once and its slot then waits for any read still out
  logic [7:0] result_valid;
  logic [2:0] result_last;
  logic [7:0] result_request;
  logic [7:0] result_pick;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      case (slot_state[s])
        SLOT_READ, SLOT_WAIT:
          result_request[s] = slot_marked[s];
        SLOT_DONE:
          result_request[s] = slot_status[s] == STATUS_GOOD || slot_marked[s];
        SLOT_FENCED:
          result_request[s] = 1'b1;
        default:
          result_request[s] = 1'b0;
      endcase
    end
    result_pick = round_robin(result_request, result_last);
  end

  logic [2:0]  result_bank;
  logic [5:0]  result_id;
  logic        result_marked;
  logic [1:0]  result_status;
  logic [27:0] result_ppn;
  logic [3:0]  result_perm;

  always_comb begin
    result_bank = 3'd0;
    result_id = 6'd0;
    result_marked = 1'b0;
    result_status = 2'd0;
    result_ppn = 28'd0;
    result_perm = 4'd0;
    for (int s = 0; s < 8; s++) begin
      if (result_pick[s]) begin
        result_bank = result_bank | slot_bank[s];
        result_id = result_id | slot_id[s];
        result_marked = result_marked | slot_marked[s] | slot_hit[s];
        result_status = result_status | slot_status[s];
        result_ppn = result_ppn | slot_ppn[s];
        result_perm = result_perm | slot_perm[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 8'd0;
      result_last <= 3'd7;
    end else begin
      result_valid <= result_pick != 8'd0 ? decode(result_bank) : 8'd0;
      if (result_pick != 8'd0)
        result_last <= encode(result_pick);
    end
  end

  always_ff @(posedge clk) begin
    walk_rsp_id <= result_id;
    walk_rsp_marked <= result_marked;
    walk_rsp_status <= {2'b00, result_status};
    walk_rsp_ppn <= result_ppn;
    walk_rsp_perm <= result_perm;
  end

  assign walk_rsp_valid = result_valid;

  // slot state
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (rst) begin
        slot_state[s] <= SLOT_FREE;
      end else begin
        case (slot_state[s])
          SLOT_FREE:
            if (take_valid && take_slot[s])
              slot_state[s] <= SLOT_READ;
          SLOT_READ:
            if (read_take && read_pick[s])
              slot_state[s] <= SLOT_WAIT;
            else if (result_pick[s])
              slot_state[s] <= SLOT_FREE;
          SLOT_WAIT:
            if (result_pick[s])
              slot_state[s] <= check_slot[s] ? SLOT_FREE : SLOT_DRAIN;
            else if (check_slot[s])
              slot_state[s] <= (check_status == STATUS_GOOD && slot_level[s] != 3'd0) ? SLOT_READ : SLOT_DONE;
          SLOT_DONE:
            if (fence_take && fence_pick[s])
              slot_state[s] <= SLOT_FENCE;
            else if (result_pick[s])
              slot_state[s] <= SLOT_FREE;
          SLOT_FENCE:
            if (walk_fence_ready)
              slot_state[s] <= SLOT_FENCED;
            else if (slot_hit[s])
              slot_state[s] <= SLOT_DONE;
          SLOT_FENCED:
            if (result_pick[s])
              slot_state[s] <= SLOT_FREE;
          SLOT_DRAIN:
            if (check_slot[s])
              slot_state[s] <= SLOT_FREE;
          default:
            slot_state[s] <= SLOT_FREE;
        endcase
      end
    end
  end

  // slot contents; what a request brings and each table address are loaded behind clock gates per slot
  logic [7:0] slot_load;
  logic [7:0] slot_beat;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic        load_clk;
    logic        step_clk;
    logic [2:0]  stored_bank;
    logic [5:0]  stored_id;
    logic [7:0]  stored_ctx;
    logic [35:0] stored_page;
    logic [27:0] stored_ppn;

    assign slot_load[s] = take_valid && take_slot[s] && slot_free[s];
    assign slot_beat[s] = check_slot[s] && slot_state[s] == SLOT_WAIT;

    // The gate opens on the take register alone. A take whose bank has withdrawn its request loads
    // a free slot, whose fields nothing reads.
    atu_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (take_slot[s]),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      stored_bank <= encode(take_bank);
      stored_id <= take_id;
      stored_ctx <= take_ctx;
      stored_page <= take_page;
    end

    assign slot_bank[s] = stored_bank;
    assign slot_id[s] = stored_id;
    assign slot_ctx[s] = stored_ctx;
    assign slot_page[s] = stored_page;

    // The gate opens for any take and any beat to this slot, both known from registers.
    // Every beat loads the table address, good or not, because a failed slot reads no further and its
    // result reaches the banks with a failed status, for which no fill is made and the address is zero.
    atu_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (take_slot[s] | slot_beat[s]),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
      if (slot_load[s])
        stored_ppn <= context_base;
      else if (slot_beat[s])
        stored_ppn <= check_ppn;
    end

    assign slot_ppn[s] = stored_ppn;
  end

  // slot_half follows the level, so that the entry check starts at a register and not at the level decode
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (slot_load[s]) begin
        slot_marked[s] <= take_marked;
        slot_level[s] <= LEVEL_CONTEXT;
        slot_half[s] <= take_ctx[0];
      end else begin
        if (slot_hit[s])
          slot_marked[s] <= 1'b1;
        if (slot_beat[s]) begin
          slot_status[s] <= check_status;
          slot_perm[s] <= check_perm;
          if (check_status == STATUS_GOOD && slot_level[s] != 3'd0) begin
            slot_level[s] <= slot_level[s] - 3'd1;
            slot_half[s] <= next_half[s];
          end
        end
      end
    end
  end

  // invariants
  logic [7:0] fence_slots;
  logic [7:0] slot_waiting;
  logic [7:0] slot_draining;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      fence_slots[s] = slot_state[s] == SLOT_FENCE;
      slot_waiting[s] = slot_state[s] == SLOT_WAIT;
      slot_draining[s] = slot_state[s] == SLOT_DRAIN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      beat_to_waiting_slot: assert (!beat_valid || slot_state[beat_id] == SLOT_WAIT || slot_state[beat_id] == SLOT_DRAIN);
      one_result: assert ((result_valid & (result_valid - 8'd1)) == 8'd0);
      claim_free_slot: assert (((grant_slot | pass_slot | take_slot) & ~slot_free) == 8'd0);
      claim_with_bank: assert ((grant_slot == 8'd0) == (grant_bank == 8'd0) && (pass_slot == 8'd0) == (walk_req_ready == 8'd0) && (take_slot == 8'd0) == (take_bank == 8'd0));
      checked_beat_to_waiting_slot: assert ((check_slot & ~(slot_waiting | slot_draining)) == 8'd0);
      half_follows_level: assert (((slot_half ^ slot_high) & ~slot_free) == 8'd0);
      one_fence_request: assert ((fence_slots & (fence_slots - 8'd1)) == 8'd0 && (fence_slots != 8'd0) == fence_request_valid);
      grant_after_take: assert ((grant_bank & (walk_req_ready | take_bank)) == 8'd0);
      one_take: assert ((take_bank & (take_bank - 8'd1)) == 8'd0);
      one_reservation_a_stage: assert ((grant_slot & (grant_slot - 8'd1)) == 8'd0 && (pass_slot & (pass_slot - 8'd1)) == 8'd0 && (take_slot & (take_slot - 8'd1)) == 8'd0);
      reservations_apart: assert ((grant_slot & pass_slot) == 8'd0 && (grant_slot & take_slot) == 8'd0 && (pass_slot & take_slot) == 8'd0);
    end
  end

  // Bank requests are followed from the pins and the walker's range copy alone, and every take is
  // compared with them: one take for each transfer, of the payload at the transfer edge, and marked
  // exactly when a range overlapped the request in a cycle from its first on the pins to the take.
  logic [7:0]       pin_hit;
  logic [7:0]       pin_marked;
  logic [7:0]       pin_held;
  logic [7:0][49:0] pin_held_payload;
  logic [7:0]       sent;
  logic [7:0]       sent_marked;
  logic [7:0][49:0] sent_payload;
  logic [49:0]      sent_request;
  logic             sent_hit;
  logic             sent_expected;
  logic [7:0]       mark_slot;
  logic             mark_expected;
  logic [7:0]       marked_after_take;

  always_comb begin
    for (int b = 0; b < 8; b++)
      pin_hit[b] = fence_valid && walk_req_ctx[8*b +: 8] == fence_ctx && ((walk_req_page[36*b +: 36] ^ fence_page) & fence_keep) == 36'd0;
    sent_request = 50'd0;
    sent_expected = 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (sent[b]) begin
        sent_request = sent_request | sent_payload[b];
        sent_expected = sent_expected | sent_marked[b];
      end
    end
    sent_hit = fence_valid && sent_request[49:42] == fence_ctx && ((sent_request[41:6] ^ fence_page) & fence_keep) == 36'd0;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      pin_marked[b] <= !rst && walk_req_valid[b] && !walk_req_ready[b] && (pin_marked[b] || pin_hit[b]);
      pin_held[b] <= !rst && walk_req_valid[b] && !walk_req_ready[b];
      pin_held_payload[b] <= {walk_req_ctx[8*b +: 8], walk_req_page[36*b +: 36], walk_req_id[6*b +: 6]};
      sent[b] <= !rst && walk_req_valid[b] && walk_req_ready[b];
      sent_marked[b] <= pin_marked[b] || pin_hit[b];
      sent_payload[b] <= {walk_req_ctx[8*b +: 8], walk_req_page[36*b +: 36], walk_req_id[6*b +: 6]};
    end
    mark_slot <= rst ? 8'd0 : slot_load;
    mark_expected <= sent_expected || sent_hit;
    marked_after_take <= rst ? 8'd0 : take_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 8; b++) begin
        request_held_by_bank: assert (!(pin_held[b] && walk_req_valid[b]) || pin_held_payload[b] == {walk_req_ctx[8*b +: 8], walk_req_page[36*b +: 36], walk_req_id[6*b +: 6]});
      end
      take_for_each_transfer: assert (sent == (take_bank & offer_valid));
      take_of_transferred_payload: assert (sent == 8'd0 || {take_ctx, take_page, take_id} == sent_request);
      take_mark_from_pins: assert (mark_slot == 8'd0 || (slot_marked & mark_slot) == (mark_expected ? mark_slot : 8'd0));
      offer_mark_ends_at_take: assert ((offer_marked & marked_after_take) == 8'd0);
    end
  end

endmodule
