module atu_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        all_swept,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [63:0] cfg_in_data,
  input  logic        cfg_in_last,
  output logic        cfg_ack_valid,
  input  logic        cfg_ack_ready,
  output logic [15:0] cfg_ack_data,
  output logic [27:0] context_base,
  input  logic        walk_fence_valid,
  output logic        walk_fence_ready,
  input  logic [7:0]  walk_fence_ctx,
  input  logic [35:0] walk_fence_page,
  input  logic [5:0]  walk_fence_size,
  output logic        fence_valid,
  output logic        fence_kind,
  output logic [7:0]  fence_ctx,
  output logic [35:0] fence_page,
  output logic [5:0]  fence_size,
  output logic        fence_alloc,
  output logic [2:0]  fence_index,
  output logic        fence_hold,
  output logic        fence_release_valid,
  output logic [2:0]  fence_release_index,
  output logic        range_valid,
  output logic [7:0]  range_ctx,
  output logic [35:0] range_page,
  output logic [35:0] range_keep,
  input  logic [7:0]  scan_done,
  output logic        drain_start,
  input  logic        drain_done
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_DISCARD = 3'd1;
  localparam logic [2:0] STATE_DECODE = 3'd2;
  localparam logic [2:0] STATE_INVALIDATE = 3'd3;
  localparam logic [2:0] STATE_SCAN = 3'd4;
  localparam logic [2:0] STATE_CLEAR = 3'd5;
  localparam logic [2:0] STATE_ACK = 3'd6;

  localparam logic [3:0] TYPE_SET_CONTEXT_BASE = 4'd1;
  localparam logic [3:0] TYPE_INVALIDATE = 4'd2;
  localparam logic [3:0] TYPE_CLEAR_FENCE = 4'd3;

  localparam logic [1:0] ACK_DONE = 2'd0;
  localparam logic [1:0] ACK_MALFORMED = 2'd1;
  localparam logic [1:0] ACK_NOT_FOUND = 2'd2;

  // nine-bit page groups compared by a fence of this size
  function automatic logic [3:0] size_groups(input logic [5:0] size);
    logic [3:0] groups;
    for (int g = 0; g < 4; g++)
      groups[g] = size <= 6'(9 * g);
    return groups;
  endfunction

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        in_ready;
  logic        in_take;
  logic        beat_taken;
  logic        beat_last;
  logic [63:0] packet;
  logic        ack_valid;
  logic [1:0]  ack_status;
  logic [1:0]  ack_status_next;
  logic        ack_take;
  logic        ack_taken;
  logic [1:0]  ack_count;

  // fence table, the copy every bank follows
  logic [7:0]       entry_valid;
  logic [7:0]       entry_walk;
  logic [7:0][7:0]  entry_ctx;
  logic [7:0][35:0] entry_base;
  logic [7:0][3:0]  entry_groups;

  logic [3:0] free_pick;
  logic       table_free;
  logic [2:0] table_index;

  always_comb begin
    free_pick = 4'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!entry_valid[i])
        free_pick = {1'b1, 3'(i)};
    end
    table_free = free_pick[3];
    table_index = free_pick[2:0];
  end

  // packet fields
  logic [3:0]  packet_type;
  logic [7:0]  packet_ctx;
  logic [5:0]  packet_size;
  logic [35:0] packet_base;
  logic [35:0] packet_keep;
  logic        packet_range_good;
  logic        packet_good;

  assign packet_type = packet[63:60];
  assign packet_ctx = packet[51:44];
  assign packet_size = packet[43:38];
  assign packet_base = packet[35:0];

  always_comb begin
    for (int i = 0; i < 36; i++)
      packet_keep[i] = 6'(i) >= packet_size;
    packet_range_good = packet_size <= 6'd36 && packet[37:36] == 2'd0 && (packet_base & ~packet_keep) == 36'd0;
    case (packet_type)
      TYPE_SET_CONTEXT_BASE:
        packet_good = packet[51:28] == 24'd0;
      TYPE_INVALIDATE, TYPE_CLEAR_FENCE:
        packet_good = packet_range_good;
      default:
        packet_good = 1'b0;
    endcase
  end

  // The type bits also drive cfg_ack_data at the east pins, so they can be placed far from the state.
  // The decode is registered in the check cycle after a packet is taken, and the state reads only that.
  logic decode_set;
  logic decode_invalidate;
  logic decode_clear;
  logic decode_malformed;

  always_ff @(posedge clk) begin
    decode_set <= packet_good && packet_type == TYPE_SET_CONTEXT_BASE;
    decode_invalidate <= packet_good && packet_type == TYPE_INVALIDATE;
    decode_clear <= packet_good && packet_type == TYPE_CLEAR_FENCE;
    decode_malformed <= !packet_good;
  end

  // walk fences
  logic       broadcast_valid;
  logic       walk_taken;
  logic       walk_ready;
  logic       walk_accept;
  logic [3:0] walk_groups;
  logic [7:0] walk_inside;
  logic       walk_inside_any;
  logic       walk_contained;
  logic       walk_stable;
  logic       walk_alloc;

  logic       release_go;
  logic [2:0] release_index;

  logic [3:0]  held_groups;
  logic [35:0] held_base;

  // an entry released by a clear after the compare still counts as held, which orders the walk fence before the clear
  always_comb begin
    walk_groups = size_groups(walk_fence_size);
    for (int i = 0; i < 8; i++) begin
      held_groups = entry_groups[i];
      held_base = entry_base[i];
      walk_inside[i] = entry_valid[i] && entry_walk[i] && entry_ctx[i] == walk_fence_ctx;
      for (int g = 0; g < 4; g++) begin
        if (held_groups[g] && (!walk_groups[g] || walk_fence_page[9*g +: 9] != held_base[9*g +: 9]))
          walk_inside[i] = 1'b0;
      end
    end
    walk_inside_any = walk_inside != 8'd0;
  end

  // The compare is registered, so a request is taken only in its second cycle, when the compare saw the
  // same payload. The walker sees ready and every broadcast two cycles after the decision here, so its
  // valid stays high for two cycles after a request is taken. A broadcast is either the request's own or
  // an invalidation sent while no request was waiting, and no request is taken in the cycle after one
  // leaves this unit, because that is the cycle in which the walker compares it and may withdraw.
  always_ff @(posedge clk) begin
    if (rst)
      walk_stable <= 1'b0;
    else
      walk_stable <= walk_fence_valid && !walk_taken && !walk_ready && !broadcast_valid;
  end

  always_ff @(posedge clk) begin
    walk_contained <= walk_inside_any;
  end

  assign walk_accept = walk_fence_valid && walk_stable && !walk_taken;
  assign walk_alloc = walk_accept && !walk_contained && table_free;

  // invalidation
  logic       invalidate_go;
  logic       invalidate_alloc;
  logic [2:0] invalidate_index;
  logic [7:0] scan_seen;
  logic       drain_seen;
  logic       invalidate_end;

  assign invalidate_go = state == STATE_INVALIDATE && !walk_fence_valid;
  assign invalidate_end = state == STATE_SCAN && scan_seen == 8'hff && drain_seen;

  // fence clear, one entry per cycle, read in one cycle and compared in the next
  logic [2:0]  clear_index;
  logic        clear_loaded;
  logic [2:0]  clear_slot;
  logic        clear_held;
  logic [7:0]  clear_ctx;
  logic [35:0] clear_base;
  logic [3:0]  clear_groups;
  logic        clear_found;
  logic        clear_match;
  logic        clear_end;
  logic        clear_size_fits;

  always_ff @(posedge clk) begin
    clear_slot <= clear_index;
    clear_held <= entry_valid[clear_index] && entry_walk[clear_index];
    clear_ctx <= entry_ctx[clear_index];
    clear_groups <= entry_groups[clear_index];
    for (int i = 0; i < 8; i++) begin
      if (clear_index == 3'(i))
        clear_base <= entry_base[i];
    end
  end

  always_comb begin
    clear_size_fits = 1'b1;
    for (int g = 0; g < 4; g++) begin
      if (!clear_groups[g] && packet_size < 6'(9 * g + 9))
        clear_size_fits = 1'b0;
    end
    clear_match = state == STATE_CLEAR && clear_loaded && clear_held && clear_ctx == packet_ctx && clear_size_fits && ((clear_base ^ packet_base) & packet_keep) == 36'd0;
  end

  assign clear_end = state == STATE_CLEAR && clear_loaded && clear_slot == 3'd7;

  always_comb begin
    if (invalidate_end) begin
      release_go = invalidate_alloc;
      release_index = invalidate_index;
    end else begin
      release_go = clear_match;
      release_index = clear_slot;
    end
  end

  // packet sequence
  // The east pins reach only the beat and acknowledgement registers and one gate in front of in_ready,
  // and the state follows them a cycle later. A beat taken now is decoded in the cycle after next, as
  // the packet register loads at the take, and the unit is ready again a cycle after the acknowledgement.
  assign in_take = cfg_in_valid && in_ready;
  assign ack_take = ack_valid && cfg_ack_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_taken <= 1'b0;
      ack_taken <= 1'b0;
    end else begin
      beat_taken <= in_take;
      ack_taken <= ack_take;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= cfg_in_last;
  end

  always_comb begin
    state_next = state;
    ack_status_next = ack_status;
    case (state)
      STATE_IDLE:
        if (beat_taken)
          state_next = beat_last ? STATE_DECODE : STATE_DISCARD;
      STATE_DISCARD:
        if (beat_taken && beat_last) begin
          state_next = STATE_ACK;
          ack_status_next = ACK_MALFORMED;
        end
      STATE_DECODE:
        if (decode_malformed) begin
          state_next = STATE_ACK;
          ack_status_next = ACK_MALFORMED;
        end else if (decode_invalidate) begin
          state_next = STATE_INVALIDATE;
        end else if (decode_clear) begin
          state_next = STATE_CLEAR;
        end else begin
          state_next = STATE_ACK;
          ack_status_next = ACK_DONE;
        end
      STATE_INVALIDATE:
        if (invalidate_go)
          state_next = STATE_SCAN;
      STATE_SCAN:
        if (invalidate_end) begin
          state_next = STATE_ACK;
          ack_status_next = ACK_DONE;
        end
      STATE_CLEAR:
        if (clear_end) begin
          state_next = STATE_ACK;
          ack_status_next = (clear_found || clear_match) ? ACK_DONE : ACK_NOT_FOUND;
        end
      STATE_ACK:
        if (ack_taken)
          state_next = STATE_IDLE;
      default:
        state_next = STATE_IDLE;
    endcase
  end

  // a ready or valid that has just been used drops for a cycle, until the state has seen the transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      in_ready <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      state <= state_next;
      in_ready <= all_swept && !in_take && (state_next == STATE_IDLE || state_next == STATE_DISCARD);
      ack_valid <= !ack_take && state_next == STATE_ACK;
    end
  end

  // acknowledgements transferred since reset, modulo 4, returned in each acknowledgement so that a lost one shows
  always_ff @(posedge clk) begin
    if (rst)
      ack_count <= 2'd0;
    else if (ack_taken)
      ack_count <= ack_count + 2'd1;
  end

  // The packet register follows the pins while the unit waits, so cfg_in_valid from the east pins
  // loads no enable. The beat that is taken is the last one loaded, since in_ready then drops.
  always_ff @(posedge clk) begin
    ack_status <= ack_status_next;
    if (state == STATE_IDLE && in_ready)
      packet <= cfg_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      context_base <= 28'd0;
    else if (state == STATE_DECODE && decode_set)
      context_base <= packet[27:0];
  end

  assign cfg_in_ready = in_ready;
  assign cfg_ack_valid = ack_valid;
  assign cfg_ack_data = {packet[59:52], packet_type, ack_count, ack_status};

  // invalidation progress
  always_ff @(posedge clk) begin
    if (invalidate_go) begin
      invalidate_alloc <= table_free;
      invalidate_index <= table_index;
      scan_seen <= 8'd0;
      drain_seen <= 1'b0;
    end else begin
      scan_seen <= scan_seen | scan_done;
      drain_seen <= drain_seen || drain_done;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      clear_index <= 3'd0;
      clear_loaded <= 1'b0;
      clear_found <= 1'b0;
    end else begin
      clear_index <= clear_index + 3'd1;
      clear_loaded <= state == STATE_CLEAR;
      clear_found <= clear_found || clear_match;
    end
  end

  // broadcast and release, walk fences first
  logic release_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_valid <= 1'b0;
      walk_taken <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      broadcast_valid <= (walk_accept && (walk_contained || table_free)) || invalidate_go;
      walk_taken <= walk_accept;
      release_valid <= release_go;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_accept) begin
      fence_kind <= 1'b1;
      fence_ctx <= walk_fence_ctx;
      fence_page <= walk_fence_page;
      fence_size <= walk_fence_size;
      fence_alloc <= walk_alloc;
      fence_index <= table_index;
      fence_hold <= 1'b0;
    end else if (invalidate_go) begin
      fence_kind <= 1'b0;
      fence_ctx <= packet_ctx;
      fence_page <= packet_base;
      fence_size <= packet_size;
      fence_alloc <= table_free;
      fence_index <= table_index;
      fence_hold <= !table_free;
    end
    if (release_go)
      fence_release_index <= release_index;
  end

  // The banks register the broadcast at their pins and compare it a cycle later. The walker's ready, the
  // walker's copy of the range and the merge's drain start are loaded from this unit's own registers, so
  // that the walker and the merge act in the cycle in which the banks do.
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_ready <= 1'b0;
      range_valid <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      walk_ready <= walk_taken;
      range_valid <= broadcast_valid;
      drain_start <= broadcast_valid && !fence_kind;
    end
  end

  // The walker's copy holds the size as a mask, so the banks' fence pins are not loaded by sixteen
  // compares. It loads every cycle, because the broadcast register holds its payload between broadcasts.
  function automatic logic [35:0] size_keep(input logic [5:0] size);
    for (int i = 0; i < 36; i++) begin
      size_keep[i] = 6'(i) >= size;
    end
  endfunction

  always_ff @(posedge clk) begin
    range_ctx <= fence_ctx;
    range_page <= fence_page;
    range_keep <= size_keep(fence_size);
  end

  assign fence_valid = broadcast_valid;
  assign walk_fence_ready = walk_ready;
  assign fence_release_valid = release_valid;

  // table entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst)
        entry_valid[i] <= 1'b0;
      else if ((walk_alloc || (invalidate_go && table_free)) && table_index == 3'(i))
        entry_valid[i] <= 1'b1;
      else if (release_go && release_index == 3'(i))
        entry_valid[i] <= 1'b0;
    end
  end

  // a walk fence's range is loaded behind a clock gate per entry
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        load_clk;
    logic [7:0]  stored_ctx;
    logic [35:0] stored_base;
    logic [3:0]  stored_groups;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (walk_alloc && table_index == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      stored_ctx <= walk_fence_ctx;
      stored_base <= walk_fence_page;
      stored_groups <= walk_groups;
    end

    assign entry_ctx[i] = stored_ctx;
    assign entry_base[i] = stored_base;
    assign entry_groups[i] = stored_groups;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (walk_alloc && table_index == 3'(i)) begin
        entry_walk[i] <= 1'b1;
      end else if (invalidate_go && table_free && table_index == 3'(i)) begin
        entry_walk[i] <= 1'b0;
      end
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      walk_size_level: assert (!walk_fence_valid || walk_fence_size == 6'd0 || walk_fence_size == 6'd9 || walk_fence_size == 6'd18 || walk_fence_size == 6'd27 || walk_fence_size == 6'd36);
      scan_only_when_waiting: assert (scan_done == 8'd0 || state == STATE_SCAN);
      one_broadcast: assert (!(walk_accept && invalidate_go));
    end
  end

endmodule
