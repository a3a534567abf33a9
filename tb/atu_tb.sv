module atu_tb;
  import atu_tb_pkg::*;

  localparam int STREAMS = 4;
  localparam int BANKS = 8;
  localparam int STREAM_OUTSTANDING = 48;
  localparam int BANK_SLOTS = 32;
  localparam longint RUN_LIMIT_CYCLES = 200000;
  localparam int WAIT_LIMIT_CYCLES = 10000;
  localparam int SCRIPT_DEPTH = 16384;
  localparam int ERROR_LIMIT = 20;
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_PATTERN = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int CLEARING_EDGES = 263;
  localparam int DRAIN_EDGES = 5;
  localparam int WALK_START_CYCLES = 15;
  localparam int WALK_SPACING_CYCLES = 4;
  localparam int MISS_ENTRIES = 24;
  localparam int FILL_BOUND_CYCLES = 64;

  // design ports
  logic core_clk;
  logic core_rst_n;
  logic bus_clk;
  logic bus_rst_n;
  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [383:0] req_hdr;
  logic [3:0] rsp_valid;
  logic [3:0] rsp_ready;
  logic [255:0] rsp_hdr;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [39:0] m_axi_araddr;
  logic [2:0] m_axi_arid;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [2:0] m_axi_rid;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic cfg_in_valid;
  logic cfg_in_ready;
  logic [63:0] cfg_in_data;
  logic cfg_in_last;
  logic cfg_ack_valid;
  logic cfg_ack_ready;
  logic [15:0] cfg_ack_data;
  logic bus_in_valid;
  logic [511:0] bus_in_data;
  logic bus_out_valid;
  logic [511:0] bus_out_data;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  atu_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_hdr(req_hdr),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_hdr(rsp_hdr),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_in_last(cfg_in_last),
    .cfg_ack_valid(cfg_ack_valid),
    .cfg_ack_ready(cfg_ack_ready),
    .cfg_ack_data(cfg_ack_data),
    .bus_in_valid(bus_in_valid),
    .bus_in_data(bus_in_data),
    .bus_out_valid(bus_out_valid),
    .bus_out_data(bus_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // egress bus driver and checker
  logic bus_enable;
  logic bus_reset_beats;
  int bus_errors;
  int bus_beats_sent;
  int bus_beats_in_reset;
  int bus_beats_seen;
  int bus_first_beats;
  logic [31:0] bus_seed;

  atu_tb_bus u_bus (
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n),
    .enable(bus_enable),
    .reset_beats(bus_reset_beats),
    .seed(bus_seed),
    .bus_in_valid(bus_in_valid),
    .bus_in_data(bus_in_data),
    .bus_out_valid(bus_out_valid),
    .bus_out_data(bus_out_data),
    .errors(bus_errors),
    .beats_sent(bus_beats_sent),
    .beats_in_reset(bus_beats_in_reset),
    .beats_seen(bus_beats_seen),
    .first_beat_checks(bus_first_beats)
  );

  // run settings
  string test_name;
  int unsigned seed;
  real core_period_ns;
  real bus_period_ns;
  logic [31:0] random_state;
  int errors;
  longint cycle;
  int current_case;
  int command_index;

  // page-table memory and read channel
  logic [63:0] table_memory [logic [39:0]];
  int beat_attribute [logic [39:0]];
  logic [27:0] table_pages [logic [63:0]];
  logic [27:0] next_table_page;
  int hold_armed [logic [39:0]];
  read_t reads_pending[$];
  read_t read_presented;
  logic read_presenting;
  int reads_seen;
  longint first_read_at;
  longint second_read_at;
  logic [39:0] second_read_address;
  logic [7:0] ids_outstanding;
  int latency_low;
  int latency_high;
  int arready_percent;
  longint release_beat_cycle;
  logic ar_waiting;
  logic [39:0] ar_address_seen;
  logic [2:0] ar_id_seen;

  // request streams
  request_t issue_queue [STREAMS][$];
  request_t outstanding [STREAMS][$];
  request_t presented [STREAMS];
  logic [STREAMS-1:0] presenting;
  longint last_accept [STREAMS];
  longint previous_accept [STREAMS];
  longint last_response [STREAMS];
  int bank_outstanding [STREAMS][BANKS];
  int most_outstanding [STREAMS];
  int most_in_bank [STREAMS];
  logic [STREAMS-1:0] rsp_waiting;
  logic [63:0] rsp_seen [STREAMS];
  int response_mode [STREAMS];
  logic [19:0] next_tag [STREAMS];
  longint responses_total;
  longint accepted_total;
  int responses_this_cycle;
  int last_latency;
  logic measuring;
  int per_cycle[$];

  // first transfers after a core reset
  logic [STREAMS-1:0] first_ready_due;
  longint first_ready_cycle [STREAMS];
  logic [STREAMS-1:0] first_accept_due;
  logic config_first_due;
  longint config_first_ready;
  logic config_first_accept_due;

  // configuration
  packet_t config_queue[$];
  packet_t acks_expected[$];
  packet_t config_presented;
  logic config_presenting;
  logic packet_open;
  logic ack_waiting;
  logic [15:0] ack_seen;
  int ack_mode;
  longint last_config_accept;
  int packets_loaded;
  int packets_pushed;
  longint acknowledged_at [int];

  // generated traffic
  int traffic_mode;
  int traffic_percent;
  logic [43:0] pool[$];
  int pool_warm;
  longint pattern_index [STREAMS];
  logic [27:0] expected_base;

  // req_ready window of an idle stream
  int ready_check_left;
  int ready_check_stream;
  int ready_check_pattern;
  logic ready_check_last;
  logic ready_check_started;

  // reset tracking
  logic reset_cleared;
  logic quiet_after_reset;
  logic [STREAMS-1:0] ready_before;
  logic config_ready_before;
  logic clearing_after_reset;
  longint release_cycle;
  int core_reset_edges;
  logic core_checks_on;

  logic [255:0] script [0:SCRIPT_DEPTH-1];

  // helpers

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic void report_error(string text);
    $display("ERROR %s: %s (case %0d, command %0d, cycle %0d, time %0.3f ns)", test_name, text, current_case,
             command_index, cycle, $realtime);
    errors++;
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic fail(string text);
    $display("ERROR %s: %s (cycle %0d)", test_name, text, cycle);
    $display("BENCH FAIL: %s", text);
    $finish;
  endtask

  // page tables

  function automatic logic [63:0] read_entry(logic [39:0] address);
    logic [39:0] key;
    key = {address[39:3], 3'd0};
    return table_memory.exists(key) ? table_memory[key] : 64'd0;
  endfunction

  function automatic int read_attribute(logic [39:0] address);
    logic [39:0] key;
    key = {address[39:4], 4'd0};
    return beat_attribute.exists(key) ? beat_attribute[key] : ATTRIBUTE_OKAY;
  endfunction

  function automatic logic [27:0] table_page(logic [27:0] base, logic [7:0] ctx, logic [35:0] vpn, int depth);
    logic [63:0] key;
    logic [35:0] prefix;
    prefix = depth == 0 ? 36'd0 : vpn >> (36 - 9 * depth);
    key = {depth[3:0], ctx, base[15:0], prefix};
    if (!table_pages.exists(key)) begin
      table_pages[key] = next_table_page;
      next_table_page++;
    end
    return table_pages[key];
  endfunction

  function automatic void map_page(logic [27:0] base, logic [7:0] ctx, logic [35:0] vpn, logic [27:0] ppn, logic [3:0] perm);
    logic [39:0] address;
    logic [27:0] next;
    logic [35:0] index;
    address = {base, 12'd0} + {29'd0, ctx, 3'd0};
    for (int depth = 0; depth < 4; depth++) begin
      next = table_page(base, ctx, vpn, depth);
      table_memory[address] = table_entry(next, 4'd0);
      index = (vpn >> (27 - 9 * depth)) & 36'h1FF;
      address = {next, 12'd0} + {index[36-1:0], 3'd0};
    end
    table_memory[address] = table_entry(ppn, perm);
  endfunction

  function automatic void walk_page(logic [27:0] base, logic [7:0] ctx, logic [35:0] vpn, output int status,
                                    output logic [27:0] ppn, output logic [3:0] perm);
    logic [39:0] address;
    logic [63:0] value;
    logic [35:0] index;
    address = {base, 12'd0} + {29'd0, ctx, 3'd0};
    status = STATUS_OK;
    ppn = '0;
    perm = '0;
    for (int level = 0; level < 5; level++) begin
      if (read_attribute(address) != ATTRIBUTE_OKAY) begin
        status = STATUS_BUS_ERROR;
        return;
      end
      value = read_entry(address);
      if (!value[0] || value[11:5] != 0 || value[63:40] != 0) begin
        status = STATUS_PAGE_FAULT;
        return;
      end
      if (level == 4) begin
        ppn = value[39:12];
        perm = value[4:1];
        return;
      end
      index = (vpn >> (27 - 9 * level)) & 36'h1FF;
      address = {value[39:12], 12'd0} + {index[36-1:0], 3'd0};
    end
  endfunction

  // in-bench scoreboard: the expectation of a request from the current tables
  function automatic request_t scored_request(int stream, logic [7:0] ctx, logic [35:0] vpn, logic [11:0] offset,
                                              logic [3:0] op, logic [15:0] length);
    request_t request;
    int status;
    logic [27:0] ppn;
    logic [3:0] perm;
    walk_page(expected_base, ctx, vpn, status, ppn, perm);
    if (status == STATUS_OK && (op & ~perm) != 0) begin
      status = STATUS_PERMISSION_FAULT;
    end else if (status == STATUS_OK && int'(offset) + int'(length) > 4095) begin
      status = STATUS_LENGTH_FAULT;
    end
    request.header = request_header(vpn, offset, ctx, next_tag[stream], op, length);
    next_tag[stream] = next_tag[stream] + 1;
    request.allowed = 8'd1 << status;
    request.pa = status == STATUS_OK ? {ppn, offset} : 40'd0;
    request.pa_alt = request.pa;
    request.bound = 0;
    request.bound_kind = BOUND_NONE;
    request.gap = 0;
    request.removed_by = 0;
    request.line = -1;
    request.accepted = 0;
    request.bank = bank_of(ctx, vpn);
    return request;
  endfunction

  function automatic request_t random_access(int stream, logic [7:0] ctx, logic [35:0] vpn);
    logic [11:0] offset;
    logic [3:0] op;
    logic [15:0] length;
    offset = 12'(next_random());
    op = random_below(4) == 0 ? 4'(next_random()) : 4'(random_below(2));
    length = random_below(8) == 0 ? 16'(next_random()) : 16'(random_below(64));
    if (random_below(4) != 0 && int'(offset) + int'(length) > 4095) begin
      offset = 12'd0;
    end
    return scored_request(stream, ctx, vpn, offset, op, length);
  endfunction

  // response checks

  function automatic void check_response(int stream, request_t request, logic [63:0] header);
    logic [19:0] tag;
    logic [39:0] pa;
    int status;
    longint oldest;
    longint waited;
    string where;
    tag = header[19:0];
    pa = header[59:20];
    status = int'(header[63:60]);
    where = $sformatf("stream %0d, request of cycle %0d, case command %0d, tag %0h, ctx %0h, va %0h", stream,
                      request.accepted, request.line, request.header[75:56], request.header[55:48], request.header[47:0]);
    if (tag != request.header[75:56]) begin
      report_error($sformatf("%s: response tag %0h, out of order or lost", where, tag));
      return;
    end
    if (status > STATUS_INVALIDATED || !request.allowed[status]) begin
      report_error($sformatf("%s: status %s, allowed mask %b (pa %0h or %0h)", where, status_name(status), request.allowed,
                             request.pa, request.pa_alt));
      return;
    end
    if (status == STATUS_OK && pa != request.pa && pa != request.pa_alt) begin
      report_error($sformatf("%s: pa %0h, expected %0h or %0h", where, pa, request.pa, request.pa_alt));
      return;
    end
    if (status != STATUS_OK && pa != 0) begin
      report_error($sformatf("%s: status %s with pa %0h", where, status_name(status), pa));
      return;
    end
    // a translation that an acknowledged INVALIDATE removed
    if (status == STATUS_OK && request.removed_by > 0 && pa == request.pa_alt && acknowledged_at.exists(request.removed_by - 1)
        && acknowledged_at[request.removed_by - 1] < cycle) begin
      report_error($sformatf("%s: pa %0h, which the INVALIDATE acknowledged at cycle %0d removed", where, pa,
                             acknowledged_at[request.removed_by - 1]));
      return;
    end
    last_latency = int'(cycle - request.accepted);
    oldest = request.accepted > last_response[stream] ? request.accepted : last_response[stream];
    case (request.bound_kind)
      BOUND_ACCEPT: waited = cycle - request.accepted;
      BOUND_OLDEST: waited = cycle - oldest;
      BOUND_RELEASE: waited = cycle - (release_beat_cycle > oldest ? release_beat_cycle : oldest);
      default: waited = 0;
    endcase
    if (request.bound_kind != BOUND_NONE && waited > request.bound) begin
      report_error($sformatf("%s: delivered after %0d cycles, bound %0d (kind %0d)", where, waited, request.bound,
                             request.bound_kind));
    end
  endfunction

  // core domain, one process so that every edge is judged in one order

  // both readies rise together at a fixed edge, the first rising edge after core_rst_n rises being edge 1
  function automatic void check_clearing_readies();
    longint edges;
    edges = cycle - release_cycle + 1;
    if (clearing_after_reset && (req_ready != 0 || cfg_in_ready || edges >= CLEARING_EDGES)) begin
      clearing_after_reset = 1'b0;
      if (edges != CLEARING_EDGES || req_ready != 4'hF || !cfg_in_ready) begin
        report_error($sformatf("req_ready %b and cfg_in_ready %b at edge %0d after core_rst_n rose, expected both to rise at edge %0d",
                               req_ready, cfg_in_ready, edges, CLEARING_EDGES));
      end
    end
  endfunction

  // with nothing offered yet, no limit or capacity can take a ready away once it has risen
  function automatic void check_quiet_readies();
    if (quiet_after_reset && ((ready_before & ~req_ready) != 0 || (config_ready_before && !cfg_in_ready))) begin
      report_error($sformatf("req_ready %b or cfg_in_ready %b fell after a core reset with nothing offered", req_ready,
                             cfg_in_ready));
    end
    if ((req_valid & req_ready) != 0 || (cfg_in_valid && cfg_in_ready)) begin
      quiet_after_reset = 1'b0;
    end
    ready_before = req_ready;
    config_ready_before = cfg_in_ready;
  endfunction

  function automatic void clear_core_side();
    for (int s = 0; s < STREAMS; s++) begin
      issue_queue[s].delete();
      outstanding[s].delete();
      for (int b = 0; b < BANKS; b++) begin
        bank_outstanding[s][b] = 0;
      end
    end
    presenting = '0;
    rsp_waiting = '0;
    config_queue.delete();
    acks_expected.delete();
    packets_pushed = 0;
    config_presenting = 1'b0;
    packet_open = 1'b0;
    ack_waiting = 1'b0;
    reads_pending.delete();
    read_presenting = 1'b0;
    ids_outstanding = '0;
    ar_waiting = 1'b0;
  endfunction

  function automatic void accept_requests();
    for (int s = 0; s < STREAMS; s++) begin
      if (first_ready_due[s] && req_ready[s]) begin
        first_ready_due[s] = 1'b0;
        first_ready_cycle[s] = cycle;
      end
      if (req_valid[s] && req_ready[s]) begin
        request_t request;
        request = presented[s];
        request.accepted = cycle;
        outstanding[s].push_back(request);
        bank_outstanding[s][request.bank]++;
        if (outstanding[s].size() > most_outstanding[s]) begin
          most_outstanding[s] = outstanding[s].size();
        end
        if (bank_outstanding[s][request.bank] > most_in_bank[s]) begin
          most_in_bank[s] = bank_outstanding[s][request.bank];
        end
        if (outstanding[s].size() > STREAM_OUTSTANDING) begin
          report_error($sformatf("stream %0d has %0d requests outstanding", s, outstanding[s].size()));
        end
        if (bank_outstanding[s][request.bank] > BANK_SLOTS) begin
          report_error($sformatf("stream %0d has %0d requests outstanding in bank %0d", s,
                                 bank_outstanding[s][request.bank], request.bank));
        end
        if (first_accept_due[s]) begin
          first_accept_due[s] = 1'b0;
          if (cycle != first_ready_cycle[s]) begin
            report_error($sformatf("stream %0d: first request after reset not taken when req_ready first rose", s));
          end
        end
        previous_accept[s] = last_accept[s];
        last_accept[s] = cycle;
        accepted_total++;
        presenting[s] = 1'b0;
      end
    end
  endfunction

  function automatic void check_responses();
    responses_this_cycle = 0;
    for (int s = 0; s < STREAMS; s++) begin
      logic [63:0] header;
      header = rsp_hdr[64*s +: 64];
      if (rsp_waiting[s] && (!rsp_valid[s] || header != rsp_seen[s])) begin
        report_error($sformatf("stream %0d: response valid or payload changed before its transfer", s));
      end
      if (rsp_valid[s] && rsp_ready[s]) begin
        if (outstanding[s].size() == 0) begin
          report_error($sformatf("stream %0d: response %h with no request outstanding", s, header));
        end else begin
          request_t request;
          request = outstanding[s].pop_front();
          bank_outstanding[s][request.bank]--;
          check_response(s, request, header);
        end
        last_response[s] = cycle;
        responses_this_cycle++;
        responses_total++;
        rsp_waiting[s] = 1'b0;
      end else begin
        rsp_waiting[s] = rsp_valid[s];
        rsp_seen[s] = header;
      end
    end
    if (measuring) begin
      per_cycle.push_back(responses_this_cycle);
    end
  endfunction

  function automatic void serve_reads();
    int eligible[$];
    if (ar_waiting && (!m_axi_arvalid || m_axi_araddr != ar_address_seen || m_axi_arid != ar_id_seen)) begin
      report_error("m_axi_arvalid or its payload changed before the handshake");
    end
    if (m_axi_arvalid && m_axi_arready) begin
      read_t read;
      int attribute;
      if (m_axi_araddr[3:0] != 0) begin
        report_error($sformatf("m_axi_araddr %h is not 16-byte aligned", m_axi_araddr));
      end
      if (ids_outstanding[m_axi_arid]) begin
        report_error($sformatf("a second read with ID %0d while one is outstanding", m_axi_arid));
      end
      attribute = read_attribute(m_axi_araddr);
      read.id = m_axi_arid;
      read.address = {m_axi_araddr[39:4], 4'd0};
      read.data = {read_entry(read.address + 40'd8), read_entry(read.address)};
      read.resp = attribute == ATTRIBUTE_EXOKAY ? 2'd1 : attribute == ATTRIBUTE_SLVERR ? 2'd2 :
                  attribute == ATTRIBUTE_DECERR ? 2'd3 : 2'd0;
      read.last = attribute != ATTRIBUTE_LAST_LOW;
      read.ready_at = cycle + latency_low + random_below(latency_high - latency_low + 1);
      read.held = hold_armed.exists(read.address);
      read.released = 1'b0;
      if (read.held) begin
        hold_armed[read.address]--;
        if (hold_armed[read.address] == 0) begin
          hold_armed.delete(read.address);
        end
      end
      reads_pending.push_back(read);
      ids_outstanding[m_axi_arid] = 1'b1;
      reads_seen++;
      if (reads_seen == 1) begin
        first_read_at = cycle;
      end
      if (reads_seen == 2) begin
        second_read_at = cycle;
        second_read_address = read.address;
      end
      ar_waiting = 1'b0;
    end else begin
      ar_waiting = m_axi_arvalid;
      ar_address_seen = m_axi_araddr;
      ar_id_seen = m_axi_arid;
    end
    m_axi_arready <= random_below(100) < arready_percent;

    if (m_axi_rvalid && m_axi_rready) begin
      ids_outstanding[read_presented.id] = 1'b0;
      if (read_presented.released) begin
        release_beat_cycle = cycle;
      end
      read_presenting = 1'b0;
    end
    if (!read_presenting) begin
      for (int i = 0; i < reads_pending.size(); i++) begin
        if (!reads_pending[i].held && reads_pending[i].ready_at <= cycle) begin
          eligible.push_back(i);
        end
      end
      if (eligible.size() > 0) begin
        int pick;
        pick = eligible[random_below(eligible.size())];
        read_presented = reads_pending[pick];
        reads_pending.delete(pick);
        read_presenting = 1'b1;
      end
    end
    m_axi_rvalid <= read_presenting;
    m_axi_rid <= read_presented.id;
    m_axi_rdata <= read_presented.data;
    m_axi_rresp <= read_presented.resp;
    m_axi_rlast <= read_presented.last;
  endfunction

  function automatic void check_ack(packet_t packet);
    string where;
    where = $sformatf("acknowledgement %h, expected %h with status mask %b (packet of case command %0d)", cfg_ack_data,
                      packet.ack, packet.ack_allowed, packet.line);
    if (cfg_ack_data[15:8] != packet.ack[15:8]) begin
      report_error($sformatf("%s: id %h, expected %h", where, cfg_ack_data[15:8], packet.ack[15:8]));
    end
    if (cfg_ack_data[7:4] != packet.ack[7:4]) begin
      report_error($sformatf("%s: type %0d, expected %0d", where, cfg_ack_data[7:4], packet.ack[7:4]));
    end
    if (cfg_ack_data[3:2] != packet.ack[3:2]) begin
      report_error($sformatf("%s: count %0d, expected %0d", where, cfg_ack_data[3:2], packet.ack[3:2]));
    end
    if (!packet.ack_allowed[cfg_ack_data[1:0]]) begin
      report_error($sformatf("%s: status %0d not allowed", where, cfg_ack_data[1:0]));
    end
  endfunction

  function automatic void serve_config();
    logic ack_transfer;
    ack_transfer = cfg_ack_valid && cfg_ack_ready;
    if (config_first_due && cfg_in_ready) begin
      config_first_due = 1'b0;
      config_first_ready = cycle;
    end
    if (packet_open && cfg_in_ready && !ack_transfer) begin
      report_error("cfg_in_ready high while a packet waits for its acknowledgement");
    end
    if (ack_transfer) begin
      if (acks_expected.size() == 0) begin
        report_error($sformatf("acknowledgement %h with no packet outstanding", cfg_ack_data));
      end else begin
        packet_t packet;
        packet = acks_expected.pop_front();
        if (packet.index >= 0) begin
          acknowledged_at[packet.index] = cycle;
        end
        check_ack(packet);
        if (packet.ack[7:4] == PACKET_INVALIDATE && packet.ack_allowed == 8'd1) begin
          for (int s = 0; s < STREAMS; s++) begin
            if (outstanding[s].size() > 0 && outstanding[s][0].accepted <= packet.accepted + DRAIN_EDGES) begin
              report_error($sformatf("INVALIDATE of cycle %0d acknowledged before the response of stream %0d's request of cycle %0d",
                                     packet.accepted, s, outstanding[s][0].accepted));
            end
          end
        end
      end
      packet_open = 1'b0;
      ack_waiting = 1'b0;
    end else begin
      if (ack_waiting && (!cfg_ack_valid || cfg_ack_data != ack_seen)) begin
        report_error("cfg_ack_valid or cfg_ack_data changed before the transfer");
      end
      ack_waiting = cfg_ack_valid;
      ack_seen = cfg_ack_data;
    end
    if (cfg_in_valid && cfg_in_ready) begin
      packet_t packet;
      packet = config_presented;
      packet.accepted = cycle;
      if (packet.last) begin
        acks_expected.push_back(packet);
        packet_open = 1'b1;
      end
      if (config_first_accept_due) begin
        config_first_accept_due = 1'b0;
        if (cycle != config_first_ready) begin
          report_error("first packet after reset not taken when cfg_in_ready first rose");
        end
      end
      config_presenting = 1'b0;
      last_config_accept = cycle;
    end
  endfunction

  function automatic void check_ready_window();
    int s;
    int in_bank;
    if (ready_check_left == 0) begin
      return;
    end
    s = ready_check_stream;
    in_bank = 0;
    for (int b = 0; b < BANKS; b++) begin
      in_bank = bank_outstanding[s][b] > in_bank ? bank_outstanding[s][b] : in_bank;
    end
    if (req_valid[s] || rsp_valid[s]) begin
      report_error($sformatf("stream %0d is not idle while its req_ready is checked", s));
    end else if (ready_check_pattern == READY_STAYS_LOW && req_ready[s]) begin
      report_error($sformatf("req_ready of stream %0d high at %0d outstanding, %0d in one bank", s, outstanding[s].size(), in_bank));
    end else if (ready_check_pattern == READY_ALTERNATES && ready_check_started && req_ready[s] == ready_check_last) begin
      report_error($sformatf("req_ready of stream %0d %b in two cycles in a row at %0d outstanding, %0d in one bank", s,
                             req_ready[s], outstanding[s].size(), in_bank));
    end
    ready_check_last = req_ready[s];
    ready_check_started = 1'b1;
    ready_check_left--;
  endfunction

  function automatic void push_request(int stream, logic [43:0] page);
    request_t request;
    request = random_access(stream, page[43:36], page[35:0]);
    issue_queue[stream].push_back(request);
  endfunction

  function automatic void generate_traffic();
    logic [43:0] page;
    int index;
    for (int s = 0; s < STREAMS; s++) begin
      if (traffic_mode == TRAFFIC_PATTERN && issue_queue[s].size() < 2) begin
        index = s * 64 + int'(pattern_index[s] % 64);
        page = pool[index];
        push_request(s, page);
        pattern_index[s]++;
      end
      if (traffic_mode == TRAFFIC_RANDOM && issue_queue[s].size() < 2 && random_below(100) < traffic_percent) begin
        index = random_below(pool_warm);
        page = pool[index];
        push_request(s, page);
      end
    end
  endfunction

  function automatic void drive_requests();
    for (int s = 0; s < STREAMS; s++) begin
      if (!presenting[s] && issue_queue[s].size() > 0 && cycle + 1 >= last_accept[s] + issue_queue[s][0].gap) begin
        presented[s] = issue_queue[s].pop_front();
        presenting[s] = 1'b1;
      end
      req_valid[s] <= presenting[s];
      req_hdr[96*s +: 96] <= presented[s].header;
      case (response_mode[s])
        READY_HIGH: rsp_ready[s] <= 1'b1;
        READY_RANDOM: rsp_ready[s] <= next_random() % 2 == 0;
        default: rsp_ready[s] <= 1'b0;
      endcase
    end
    if (!config_presenting && config_queue.size() > 0 && cycle + 1 >= last_config_accept + config_queue[0].gap) begin
      config_presented = config_queue.pop_front();
      config_presenting = 1'b1;
    end
    cfg_in_valid <= config_presenting;
    cfg_in_data <= config_presented.beat;
    cfg_in_last <= config_presented.last;
    case (ack_mode)
      READY_HIGH: cfg_ack_ready <= 1'b1;
      READY_RANDOM: cfg_ack_ready <= next_random() % 3 == 0;
      default: cfg_ack_ready <= 1'b0;
    endcase
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      if (!reset_cleared) begin
        clear_core_side();
        reset_cleared = 1'b1;
      end
      req_valid <= '0;
      rsp_ready <= '0;
      cfg_in_valid <= 1'b0;
      cfg_ack_ready <= 1'b0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
    end else begin
      if (reset_cleared) begin
        first_ready_due = '1;
        config_first_due = 1'b1;
        quiet_after_reset = 1'b1;
        ready_before = '0;
        config_ready_before = 1'b0;
        clearing_after_reset = 1'b1;
        release_cycle = cycle;
      end
      reset_cleared = 1'b0;
      if (core_checks_on) begin
        check_clearing_readies();
        check_quiet_readies();
        check_ready_window();
        accept_requests();
        check_responses();
        serve_reads();
        serve_config();
      end
      generate_traffic();
      drive_requests();
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > RUN_LIMIT_CYCLES) begin
      fail($sformatf("watchdog: the run passed %0d cycles", RUN_LIMIT_CYCLES));
    end
    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 4) begin
        core_checks_on = 1'b1;
        if (rsp_valid != 0 || m_axi_arvalid || cfg_ack_valid || req_ready != 0 || cfg_in_ready) begin
          report_error($sformatf("at core_clk edge %0d of a core reset: rsp_valid %b m_axi_arvalid %b cfg_ack_valid %b req_ready %b cfg_in_ready %b",
                                 core_reset_edges, rsp_valid, m_axi_arvalid, cfg_ack_valid, req_ready, cfg_in_ready));
        end
      end
    end else begin
      core_reset_edges = 0;
    end
  end

  // synchronisation of the test sequence with the core domain

  function automatic logic requests_idle();
    for (int s = 0; s < STREAMS; s++) begin
      if (issue_queue[s].size() > 0 || outstanding[s].size() > 0) begin
        return 1'b0;
      end
    end
    return presenting == 0;
  endfunction

  function automatic logic config_idle();
    return config_queue.size() == 0 && acks_expected.size() == 0 && !config_presenting;
  endfunction

  function automatic logic reads_idle();
    return reads_pending.size() == 0 && !read_presenting && !m_axi_arvalid;
  endfunction

  task automatic wait_responses(string what);
    int waited;
    waited = 0;
    while (!requests_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT_CYCLES) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (outstanding[s].size() > 0) begin
            $display("stream %0d: %0d outstanding, oldest accepted at cycle %0d, case command %0d, va %h", s,
                     outstanding[s].size(), outstanding[s][0].accepted, outstanding[s][0].line, outstanding[s][0].header[47:0]);
          end
          $display("stream %0d: %0d waiting to issue", s, issue_queue[s].size());
        end
        fail($sformatf("timeout: responses still missing after %0d cycles (%s)", WAIT_LIMIT_CYCLES, what));
      end
    end
  endtask

  task automatic wait_issued(logic [STREAMS-1:0] streams);
    int waited;
    logic busy;
    waited = 0;
    busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        busy |= streams[s] && (issue_queue[s].size() > 0 || presenting[s]);
      end
      if (busy) begin
        @(posedge core_clk);
        waited++;
        if (waited > WAIT_LIMIT_CYCLES) begin
          fail($sformatf("timeout: requests of streams %b not accepted", streams));
        end
      end
    end
  endtask

  task automatic check_ready(int stream, int pattern, int cycles);
    ready_check_stream = stream;
    ready_check_pattern = pattern;
    ready_check_started = 1'b0;
    ready_check_left = cycles;
    while (ready_check_left > 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_acks();
    int waited;
    waited = 0;
    while (!config_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT_CYCLES) begin
        fail($sformatf("timeout: %0d acknowledgements missing", acks_expected.size() + config_queue.size()));
      end
    end
  endtask

  task automatic wait_idle(string what);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 24) begin
      @(posedge core_clk);
      waited++;
      quiet = requests_idle() && config_idle() && reads_idle() ? quiet + 1 : 0;
      if (waited > WAIT_LIMIT_CYCLES) begin
        wait_responses(what);
        wait_acks();
        fail($sformatf("timeout: %0d reads still pending (%s)", reads_pending.size(), what));
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (req_ready != 4'hF || !cfg_in_ready) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("timeout: req_ready and cfg_in_ready did not rise after a core reset");
      end
    end
  endtask

  task automatic check_reads(int low, int high, string what);
    if (reads_seen < low || reads_seen > high) begin
      report_error($sformatf("%0d AXI reads, expected %0d to %0d (%s)", reads_seen, low, high, what));
    end
    reads_seen = 0;
  endtask

  // The count expected is that of the packets queued since the last core reset, which clears the queue,
  // because packets are acknowledged one at a time and in order.
  function automatic void push_packet(logic [63:0] beat, logic [1:0] status);
    packet_t packet;
    packet.beat = beat;
    packet.last = 1'b1;
    packet.ack = {beat[59:52], beat[63:60], 2'(packets_pushed), status};
    packet.ack_allowed = 8'd1 << status;
    packets_pushed++;
    packet.gap = 0;
    packet.line = -1;
    packet.accepted = 0;
    packet.index = -1;
    config_queue.push_back(packet);
  endfunction


  // directed cases from tests/cases

  task automatic release_read(logic [39:0] address);
    logic found;
    found = 1'b0;
    for (int i = 0; i < reads_pending.size(); i++) begin
      if (!found && reads_pending[i].held && reads_pending[i].address == address) begin
        reads_pending[i].held = 1'b0;
        reads_pending[i].released = 1'b1;
        reads_pending[i].ready_at = cycle;
        found = 1'b1;
      end
    end
    if (!found) begin
      report_error($sformatf("no held read of %h to release", address));
    end
  endtask

  task automatic wait_held(logic [39:0] address, int count);
    int waited;
    int found;
    waited = 0;
    found = 0;
    while (found < count) begin
      found = 0;
      for (int i = 0; i < reads_pending.size(); i++) begin
        found += int'(reads_pending[i].held && reads_pending[i].address == address);
      end
      if (found < count) begin
        @(posedge core_clk);
        waited++;
        if (waited > WAIT_LIMIT_CYCLES) begin
          fail($sformatf("timeout: the read of %h that the case holds was never issued", address));
        end
      end
    end
  endtask

  task automatic run_script(string name);
    string path;
    logic [255:0] command;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      script[i] = '0;
    end
    $readmemh(path, script);
    if (script[0][255:248] == OP_END) begin
      fail($sformatf("%s holds no commands", path));
    end
    for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
      command = script[pc];
      command_index = pc;
      case (command[255:248])
        OP_END: begin
          break;
        end
        OP_REQUEST: begin
          request_t request;
          int stream;
          stream = int'(command[247:240]);
          request.header = command[239:144];
          request.allowed = command[143:136];
          request.pa = command[135:96];
          request.pa_alt = command[95:56];
          request.bound = int'(command[55:40]);
          request.bound_kind = int'(command[39:32]);
          request.gap = int'(command[31:16]);
          request.removed_by = int'(command[15:0]);
          request.line = pc;
          request.accepted = 0;
          request.bank = bank_of(request.header[55:48], request.header[47:12]);
          issue_queue[stream].push_back(request);
        end
        OP_CONFIG: begin
          packet_t packet;
          packet.last = command[240];
          packet.beat = command[239:176];
          packet.ack = command[175:160];
          packet.ack_allowed = command[159:152];
          packet.gap = int'(command[151:136]);
          packet.line = pc;
          packet.accepted = 0;
          packet.index = packet.last ? packets_loaded : -1;
          packets_loaded += packet.last;
          config_queue.push_back(packet);
        end
        OP_MEMORY: begin
          table_memory[command[239:200]] = command[199:136];
        end
        OP_ATTRIBUTE: begin
          beat_attribute[command[239:200]] = int'(command[199:192]);
        end
        OP_HOLD: begin
          hold_armed[command[239:200]] = 1;
        end
        OP_RELEASE: begin
          release_read(command[239:200]);
        end
        OP_WAIT_READ: begin
          wait_held(command[239:200], 1);
        end
        OP_WAIT: begin
          wait_cycles(int'(command[239:208]));
        end
        OP_SYNC: begin
          wait_idle($sformatf("case %0d", current_case));
        end
        OP_READS: begin
          check_reads(int'(command[239:224]), int'(command[223:208]), $sformatf("case %0d", current_case));
        end
        OP_WAIT_ACKS: begin
          wait_acks();
        end
        OP_WAIT_ISSUED: begin
          wait_issued(command[243:240]);
        end
        OP_CHECK_READY: begin
          check_ready(int'(command[247:240]), int'(command[239:232]), int'(command[231:216]));
        end
        OP_WAIT_RESPONSES: begin
          wait_responses($sformatf("case %0d", current_case));
        end
        OP_RESPONSE_READY: begin
          for (int s = 0; s < STREAMS; s++) begin
            if (command[224 + s]) begin
              response_mode[s] = int'(command[239:232]);
            end
          end
        end
        OP_ACK_READY: begin
          ack_mode = int'(command[239:232]);
        end
        OP_LATENCY: begin
          latency_low = int'(command[239:224]);
          latency_high = int'(command[223:208]);
          arready_percent = int'(command[207:200]);
        end
        OP_NOTE: begin
          current_case = int'(command[239:208]);
          $display("case %0d from command %0d at cycle %0d", current_case, pc, cycle);
        end
        default: begin
          fail($sformatf("unknown command %h at %0d of %s", command[255:248], pc, path));
        end
      endcase
    end
    wait_idle("end of the case file");
  endtask

  // generated traffic

  task automatic build_pool(int count, int first_ctx, int contexts, int per_set);
    int load [logic [31:0]];
    while (pool.size() < count) begin
      logic [7:0] ctx;
      logic [35:0] vpn;
      logic [31:0] place;
      ctx = 8'(first_ctx + random_below(contexts));
      vpn = {4'd0, next_random()} ^ {next_random(), 4'd0};
      place = {21'd0, page_hash(ctx, vpn)};
      if (!load.exists(place)) begin
        load[place] = 0;
      end
      if (load[place] < per_set) begin
        load[place]++;
        pool.push_back({ctx, vpn});
        map_page(expected_base, ctx, vpn, 28'(next_random()), random_below(5) == 0 ? 4'(next_random()) : 4'hF);
      end
    end
  endtask

  task automatic warm_pool(int first, int count);
    for (int i = first; i < first + count; i++) begin
      push_request(i % STREAMS, pool[i]);
    end
    wait_idle("warm-up");
  endtask

  task automatic run_traffic(int mode, int percent, int cycles);
    traffic_mode = mode;
    traffic_percent = percent;
    wait_cycles(cycles);
    traffic_mode = TRAFFIC_NONE;
  endtask

  task automatic measure(int cycles, output int lowest, output int total);
    per_cycle.delete();
    measuring = 1'b1;
    wait_cycles(cycles);
    measuring = 1'b0;
    total = 0;
    lowest = 1 << 30;
    for (int i = 0; i < per_cycle.size(); i++) begin
      total += per_cycle[i];
    end
    for (int start = 0; start + 1000 <= per_cycle.size(); start++) begin
      int window;
      window = 0;
      for (int i = start; i < start + 1000; i++) begin
        window += per_cycle[i];
      end
      if (window < lowest) begin
        lowest = window;
      end
    end
  endtask

  // runs

  task automatic test_workload();
    int first_window;
    int second_window;
    int total;
    int lowest;
    latency_low = 2;
    latency_high = 8;
    for (int s = 0; s < STREAMS; s++) begin
      for (int k = 0; k < 64; k++) begin
        logic [7:0] ctx;
        logic [35:0] vpn;
        ctx = 8'(8'h20 + s);
        vpn = page_for(ctx, (2 * s + k) % BANKS, s * 64 + k, 14'(17 + s));
        pool.push_back({ctx, vpn});
        map_page(expected_base, ctx, vpn, 28'(next_random()), k % 16 == 5 ? 4'h3 : 4'hF);
      end
    end
    pool_warm = pool.size();
    for (int i = 0; i < pool.size(); i++) begin
      push_request(i / 64, pool[i]);
    end
    wait_idle("warm-up");

    traffic_mode = TRAFFIC_PATTERN;
    wait_cycles(300);
    measure(1300, lowest, total);
    first_window = lowest;
    $display("workload: first window %0d responses per 1000 cycles at least, %0d in %0d cycles", lowest, total, 1300);
    for (int s = 0; s < STREAMS; s++) begin
      response_mode[s] = READY_RANDOM;
    end
    wait_cycles(300);
    for (int s = 0; s < STREAMS; s++) begin
      response_mode[s] = READY_HIGH;
    end
    wait_cycles(400);
    measure(1300, lowest, total);
    second_window = lowest;
    $display("workload: second window %0d responses per 1000 cycles at least, %0d in %0d cycles", lowest, total, 1300);
    traffic_mode = TRAFFIC_NONE;
    wait_idle("workload drain");
    lowest = first_window < second_window ? first_window : second_window;
    $display("FIGURE translations_per_kcycle %0d", lowest);
    if (lowest < 4000) begin
      report_error($sformatf("sustained throughput %0d per 1000 cycles, below 4000 (windows %0d and %0d)", lowest,
                             first_window, second_window));
    end
  endtask

  task automatic test_hashed();
    int total;
    int lowest;
    latency_low = 2;
    latency_high = 8;
    build_pool(512, 1, 6, 3);
    pool_warm = pool.size();
    warm_pool(0, pool.size());
    traffic_mode = TRAFFIC_RANDOM;
    traffic_percent = 100;
    wait_cycles(200);
    measure(1000, lowest, total);
    traffic_mode = TRAFFIC_NONE;
    $display("FIGURE translations_per_kcycle %0d", total);
    wait_idle("hashed drain");

    build_pool(768, 1, 6, 4);
    pool_warm = pool.size();
    latency_low = 1;
    latency_high = 40;
    arready_percent = 70;
    for (int s = 0; s < STREAMS; s++) begin
      response_mode[s] = READY_RANDOM;
    end
    run_traffic(TRAFFIC_RANDOM, 60, 2500);
    for (int s = 0; s < STREAMS; s++) begin
      response_mode[s] = READY_HIGH;
    end
    wait_idle("hashed misses drain");
  endtask

  task automatic test_latency();
    int worst;
    int stream;
    latency_low = 2;
    latency_high = 4;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 2; k++) begin
        logic [35:0] vpn;
        vpn = page_for(8'h33, b, 40 + k, 14'(5 + k));
        pool.push_back({8'h33, vpn});
        map_page(expected_base, 8'h33, vpn, 28'(next_random()), 4'hF);
      end
    end
    pool_warm = pool.size();
    warm_pool(0, pool.size());
    worst = 0;
    for (int s = 0; s < STREAMS; s++) begin
      for (int i = 0; i < pool.size(); i++) begin
        wait_cycles(16);
        push_request(s, pool[i]);
        wait_responses("latency");
        if (last_latency > worst) begin
          worst = last_latency;
        end
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 9) begin
      report_error($sformatf("hit latency %0d cycles, above 9", worst));
    end

    // first read of a lone miss's walk, from the edge of the request transfer, once in each bank
    arready_percent = 100;
    for (int b = 0; b < BANKS; b++) begin
      logic [35:0] vpn;
      int s;
      s = b % STREAMS;
      vpn = page_for(8'h34, b, 50, 14'(9 + b));
      map_page(expected_base, 8'h34, vpn, 28'(next_random()), 4'hF);
      wait_cycles(16);
      reads_seen = 0;
      push_request(s, {8'h34, vpn});
      wait_responses("walk start");
      if (first_read_at - last_accept[s] != WALK_START_CYCLES) begin
        report_error($sformatf("bank %0d: first read of a walk %0d cycles after the request, expected %0d", b,
                               first_read_at - last_accept[s], WALK_START_CYCLES));
      end
    end
    $display("FIGURE walk_start_cycles %0d", first_read_at - last_accept[(BANKS - 1) % STREAMS]);

    // Implementation plan, section Walker: a bank shows its next walk request in the cycle after a transfer.
    // Two misses to one bank, one to four edges apart and in two contexts, so that the second walk's first read
    // is its own context entry, therefore start 4 cycles apart. With a gap of 4 that is also the second's own start.
    for (int gap = 1; gap <= WALK_SPACING_CYCLES; gap++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic [35:0] first_vpn;
        logic [35:0] second_vpn;
        logic [39:0] second_line;
        request_t second;
        int s;
        s = (b + gap) % STREAMS;
        stream = s;
        first_vpn = page_for(8'h35, b, 60, 14'(20 + b + 16 * (gap - 1)));
        second_vpn = page_for(8'h37, b, 61, 14'(30 + b + 16 * (gap - 1)));
        map_page(expected_base, 8'h35, first_vpn, 28'(next_random()), 4'hF);
        map_page(expected_base, 8'h37, second_vpn, 28'(next_random()), 4'hF);
        second_line = ({expected_base, 12'd0} + {29'd0, 8'h37, 3'd0}) & ~40'hF;
        wait_cycles(16);
        reads_seen = 0;
        push_request(s, {8'h35, first_vpn});
        second = random_access(s, 8'h37, second_vpn);
        second.gap = gap;
        issue_queue[s].push_back(second);
        wait_responses("walk starts of two misses to one bank");
        if (last_accept[s] != previous_accept[s] + gap) begin
          report_error($sformatf("bank %0d: two requests of stream %0d transferred %0d cycles apart, expected %0d", b, s,
                                 last_accept[s] - previous_accept[s], gap));
        end else if (first_read_at - previous_accept[s] != WALK_START_CYCLES || second_read_address != second_line
                     || second_read_at - first_read_at != WALK_SPACING_CYCLES) begin
          report_error($sformatf("bank %0d: walks of two misses %0d cycles apart start %0d and %0d cycles after the first request (second read %h), expected %0d and %0d",
                                 b, gap, first_read_at - previous_accept[s], second_read_at - previous_accept[s],
                                 second_read_address, WALK_START_CYCLES, WALK_START_CYCLES + WALK_SPACING_CYCLES));
        end
      end
    end
    $display("walk starts of two misses to one bank: %0d and %0d cycles after the first request", first_read_at - previous_accept[stream],
             second_read_at - previous_accept[stream]);
  endtask

  // Interface specification, sections Invalidations and Cases where requests meet: a request in the range that
  // is in flight when an INVALIDATE takes effect gets INVALIDATED or a translation, and exactly one response.
  // Two misses to one new page enter its bank on consecutive edges, so that the second joins the first one's
  // walk, and the packet's transfer moves one edge at a time across their lookups.
  task automatic test_invalidation_pairs();
    logic [7:0] ctx;
    ctx = 8'h4E;
    latency_low = 2;
    latency_high = 4;
    arready_percent = 100;

    // the case file's packets have all been acknowledged
    packets_pushed = packets_loaded;
    for (int offset = -4; offset <= 8; offset++) begin
      logic [35:0] vpn;
      request_t pair [2];
      int index;
      int s;
      index = offset + 4;
      s = index % STREAMS;
      vpn = page_for(ctx, index % BANKS, 100 + index, 14'(900 + index));
      map_page(expected_base, ctx, vpn, 28'(next_random()), 4'hF);
      for (int k = 0; k < 2; k++) begin
        pair[k] = scored_request(s, ctx, vpn, 12'(64 * k), 4'd1, 16'd63);
        pair[k].allowed[STATUS_INVALIDATED] = 1'b1;
      end
      wait_cycles(16);
      if (offset < 0) begin
        push_packet({PACKET_INVALIDATE, 8'hD0 + 8'(index), ctx, 6'd0, 2'd0, vpn}, ACK_DONE);
        wait_cycles(-offset);
      end
      issue_queue[s].push_back(pair[0]);
      issue_queue[s].push_back(pair[1]);
      if (offset >= 0) begin
        wait_cycles(offset);
        push_packet({PACKET_INVALIDATE, 8'hD0 + 8'(index), ctx, 6'd0, 2'd0, vpn}, ACK_DONE);
      end
      wait_responses("two misses to one page against an INVALIDATE");
      wait_acks();
      wait_idle("two misses to one page against an INVALIDATE");
      $display("invalidation pair %0d: requests at cycles %0d and %0d, packet at cycle %0d", index, previous_accept[s],
               last_accept[s], last_config_accept);
    end
  endtask

  task automatic core_reset_once(int index);
    int waited;
    real fraction;
    logic [43:0] first_pages [STREAMS];
    waited = 0;
    while (reads_pending.size() < 3 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (reads_pending.size() < 3) begin
      report_error("no walks in flight to reset");
    end
    fraction = 0.2 + 0.15 * index;
    #(core_period_ns * fraction);
    core_rst_n = 1'b0;
    traffic_mode = TRAFFIC_NONE;
    $display("core reset %0d asserted at cycle %0d with %0d reads pending", index, cycle, reads_pending.size());
    // the shortest reset allowed, three rising edges, then a long one
    wait_cycles(index == 0 ? 3 : 19);

    // requests that wait at the ports for the first ready after the reset; their pages were cached before it
    expected_base = 28'd0;
    for (int s = 0; s < STREAMS; s++) begin
      response_mode[s] = READY_HIGH;
      first_pages[s] = pool[s * 5 + index];
      push_request(s, first_pages[s]);
    end
    ack_mode = READY_HIGH;
    push_packet({PACKET_CLEAR_FENCE, 8'hA0 + 8'(index), 8'h7E, 6'd36, 2'd0, 36'd0}, ACK_NOT_FOUND);
    first_accept_due = '1;
    config_first_accept_due = 1'b1;
    reads_seen = 0;
    #(core_period_ns * 0.37);
    core_rst_n = 1'b1;
    wait_core_ready();
    wait_idle("first requests after a core reset");
    check_reads(5 * STREAMS, 5 * STREAMS, "the first requests after a core reset walk again");
    if (first_accept_due != 0 || config_first_accept_due) begin
      report_error("a first transfer after the core reset never happened");
    end
  endtask

  task automatic test_core_reset();
    logic [27:0] base;
    base = 28'h2000;
    latency_low = 10;
    latency_high = 60;
    expected_base = base;
    build_pool(128, 1, 4, 2);
    for (int i = 0; i < pool.size(); i++) begin
      map_page(28'd0, pool[i][43:36], pool[i][35:0], 28'(next_random()), 4'hF);
    end
    for (int index = 0; index < 2; index++) begin
      push_packet({PACKET_SET_CONTEXT_BASE, 8'h11 + 8'(index), 24'd0, base}, ACK_DONE);
      for (int ctx = 1; ctx < 5; ctx++) begin
        push_packet({PACKET_INVALIDATE, 8'h20 + 8'(ctx), 8'(ctx), 6'd36, 2'd0, 36'd0}, ACK_DONE);
      end
      wait_acks();
      expected_base = base;
      pool_warm = 64;
      warm_pool(0, 64);
      pool_warm = pool.size();
      if (index == 1) begin
        for (int s = 0; s < STREAMS; s++) begin
          response_mode[s] = READY_RANDOM;
        end
        ack_mode = READY_LOW;
        push_packet({PACKET_CLEAR_FENCE, 8'h13, 8'h7F, 6'd0, 2'd0, 36'd5}, ACK_NOT_FOUND);
      end
      traffic_mode = TRAFFIC_RANDOM;
      traffic_percent = 70;
      wait_cycles(300);
      core_reset_once(index);
      run_traffic(TRAFFIC_RANDOM, 60, 400);
      wait_idle("traffic after a core reset");
    end
    expected_base = 28'd0;
    for (int phase = 0; phase < 2; phase++) begin
      core_reset_saturated(phase);
    end
  endtask

  // Sustained hits send four requests a cycle, to the even banks in one cycle and the odd ones in the next, so
  // a reset finds four dispatch request registers full at the spine's first reset edge, the third edge after
  // core_rst_n falls. The two phases fill the even and the odd registers. A request that still reached a bank
  // after that would trip the bank input's overflow assertion, which is armed until the banks enter reset.
  task automatic core_reset_saturated(int phase);
    pool.delete();
    for (int s = 0; s < STREAMS; s++) begin
      pattern_index[s] = 0;
      for (int k = 0; k < 64; k++) begin
        logic [7:0] ctx;
        logic [35:0] vpn;
        ctx = 8'(8'h28 + s);
        vpn = page_for(ctx, (2 * s + k) % BANKS, s * 16 + k % 16, 14'(40 + s + 4 * phase));
        pool.push_back({ctx, vpn});
        if (k < 16) begin
          map_page(expected_base, ctx, vpn, 28'(next_random()), 4'hF);
          push_request(s, {ctx, vpn});
        end
      end
    end
    pool_warm = pool.size();
    wait_idle("warm-up before a saturated core reset");
    traffic_mode = TRAFFIC_PATTERN;
    wait_cycles(200 + phase);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    traffic_mode = TRAFFIC_NONE;
    $display("core reset in sustained traffic, phase %0d, asserted at cycle %0d", phase, cycle);
    wait_cycles(6);
    #(core_period_ns * 0.4);
    core_rst_n = 1'b1;
    wait_core_ready();
    for (int i = 0; i < pool.size(); i += 4) begin
      push_request(i / 64, pool[i]);
    end
    wait_idle("requests after a saturated core reset");
  endtask

  task automatic test_sweep();
    logic [7:0] ctx;
    ctx = 8'h5A;
    latency_low = 1;
    latency_high = 3;

    // one page in every set of every bank
    for (int b = 0; b < BANKS; b++) begin
      for (int set_index = 0; set_index < 256; set_index++) begin
        logic [35:0] vpn;
        vpn = page_for(ctx, b, set_index, 14'(1 + set_index + 256 * b));
        pool.push_back({ctx, vpn});
        map_page(expected_base, ctx, vpn, 28'(next_random()), 4'hF);
      end
    end
    pool_warm = pool.size();
    reads_seen = 0;
    for (int first = 0; first < pool.size(); first += 256) begin
      warm_pool(first, 256);
    end
    check_reads(5 * pool.size(), 5 * pool.size(), "every set filled");

    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    wait_cycles(5);
    #(core_period_ns * 0.4);
    core_rst_n = 1'b1;
    wait_core_ready();
    reads_seen = 0;

    // Eight unmapped contexts fence themselves and take every fence entry, so the failures
    // below set no fence and each one costs exactly its context read.
    for (int k = 0; k < 8; k++) begin
      push_request(k % STREAMS, {8'h60 + 8'(k), 36'(next_random())});
    end
    wait_idle("fences after the core reset");
    check_reads(8, 8, "eight context faults");

    table_memory[{expected_base, 12'd0} + {29'd0, ctx, 3'd0}] = 64'd0;
    for (int first = 0; first < pool.size(); first += 512) begin
      warm_pool(first, 512);
    end
    check_reads(pool.size(), pool.size(), "every set misses after the core reset");
  endtask

  // Interface specification, section Replacement and fill order: after a core reset each victim pointer is
  // 0 and moves once with every fill that finds its set full. The sweep run's reset leaves every set empty.
  // In each turn seven banks fill one page into the same full set while a page of that set is invalidated
  // in another context. That removes nothing, so no fill may be dropped and no pointer may move twice, and
  // every page that the pointers leave must hit.
  task automatic test_replacement_race();
    logic [7:0] first_ctx;
    logic [7:0] ctx;
    logic [35:0] vpn;
    logic [43:0] resident [BANKS][4];
    logic [39:0] leaf_line [BANKS];
    int victim [BANKS];
    int set_index;
    int spared;
    first_ctx = 8'h48;
    set_index = 77;
    latency_low = 2;
    latency_high = 2;
    arready_percent = 100;

    // walk fences left by the sweep
    for (int k = 0; k < 8; k++) begin
      push_packet({PACKET_CLEAR_FENCE, 8'hB0 + 8'(k), 8'h60 + 8'(k), 6'd36, 2'd0, 36'd0}, ACK_DONE);
    end
    wait_acks();

    // four pages in one set of every bank, way by way
    reads_seen = 0;
    for (int way = 0; way < 4; way++) begin
      for (int b = 0; b < BANKS; b++) begin
        ctx = first_ctx + 8'(b);
        vpn = page_for(ctx, b, set_index, 14'(600 + 16 * way + b));
        map_page(expected_base, ctx, vpn, 28'(next_random()), 4'hF);
        resident[b][way] = {ctx, vpn};
        victim[b] = 0;
        push_request(b % STREAMS, {ctx, vpn});
      end
      wait_idle("a set of every bank filled way by way");
    end
    check_reads(5 * 4 * BANKS, 5 * 4 * BANKS, "four pages in one set of every bank");

    for (int turn = 0; turn < BANKS; turn++) begin
      // a new page of that set for every bank but one, held at its leaf read
      spared = turn;
      vpn = page_for(first_ctx, 0, set_index, 14'(700 + turn));
      for (int b = 0; b < BANKS; b++) begin
        if (b != spared) begin
          ctx = first_ctx + 8'(b);
          map_page(expected_base, ctx, vpn, 28'(next_random()), 4'hF);
          leaf_line[b] = {table_page(expected_base, ctx, vpn, 3), vpn[8:1], 4'd0};
          hold_armed[leaf_line[b]] = 1;
          push_request(b % STREAMS, {ctx, vpn});
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (b != spared) begin
          wait_held(leaf_line[b], 1);
        end
      end

      // The leaf beats return one a cycle and the packet follows the last one at once, so that the
      // invalidation takes effect while the middle banks of the turn read, merge and write their fills.
      for (int k = 1; k < BANKS; k++) begin
        release_read(leaf_line[(spared + k) % BANKS]);
        @(posedge core_clk);
      end
      push_packet({PACKET_INVALIDATE, 8'hC0 + 8'(turn), first_ctx + 8'(spared), 6'd0, 2'd0, vpn}, ACK_DONE);
      wait_idle("fills against an invalidation of another context");
      check_reads(5 * (BANKS - 1), 5 * (BANKS - 1), "one walk for each new page");

      // each new page replaced the way of its bank's pointer
      for (int b = 0; b < BANKS; b++) begin
        if (b != spared) begin
          resident[b][victim[b]] = {first_ctx + 8'(b), vpn};
          victim[b] = (victim[b] + 1) % 4;
        end
        for (int way = 0; way < 4; way++) begin
          push_request(b % STREAMS, resident[b][way]);
        end
      end
      wait_idle("the pages that every set keeps");
      check_reads(0, 0, $sformatf("the pages that every set keeps after turn %0d", turn));
    end
  endtask

  // Interface specification, section Replacement and fill order: a fill that is alone is started as soon as
  // its walk's result reaches the bank, and the leader's entry is freed once it is written. Here every walk
  // slot is taken and bank b's next walk request waits for one, which must not delay the fill.
  task automatic test_fill_wait();
    logic [7:0] ctx;
    int bank;
    logic [35:0] vpn;
    logic [35:0] hit_page;
    logic [35:0] leader_page;
    logic [39:0] context_line;
    logic [39:0] leaf_line;
    request_t hit_request;
    longint released_at;
    longint leaf_cycle;
    int later_reads;
    ctx = 8'h4C;
    bank = 5;
    latency_low = 2;
    latency_high = 6;
    arready_percent = 100;

    // a page of bank b that hits from now on
    hit_page = page_for(ctx, bank, 10, 14'd100);
    map_page(expected_base, ctx, hit_page, 28'(next_random()), 4'hF);
    push_request(3, {ctx, hit_page});
    wait_idle("the page that hits");
    reads_seen = 0;

    // seven walks in the other banks, held at their context reads
    context_line = ({expected_base, 12'd0} + {29'd0, ctx, 3'd0}) & ~40'hF;
    hold_armed[context_line] = BANKS - 1;
    for (int b = 1; b < BANKS; b++) begin
      vpn = page_for(ctx, (bank + b) % BANKS, 20, 14'(200 + b));
      map_page(expected_base, ctx, vpn, 28'(next_random()), 4'hF);
      push_request(0, {ctx, vpn});
    end
    wait_held(context_line, BANKS - 1);

    // the eighth walk, for bank b, held at its leaf
    leader_page = page_for(ctx, bank, 30, 14'd300);
    map_page(expected_base, ctx, leader_page, 28'(next_random()), 4'hF);
    leaf_line = {table_page(expected_base, ctx, leader_page, 3), leader_page[8:1], 4'd0};
    hold_armed[leaf_line] = 1;
    push_request(0, {ctx, leader_page});
    wait_held(leaf_line, 1);

    // the rest of bank b's miss queue, then one more walk for every other bank
    for (int i = 0; i < MISS_ENTRIES - 1; i++) begin
      vpn = page_for(ctx, bank, 40 + i, 14'(400 + i));
      map_page(expected_base, ctx, vpn, 28'(next_random()), 4'hF);
      push_request(1 + i % 2, {ctx, vpn});
    end
    wait_issued(4'b0110);
    for (int b = 1; b < BANKS; b++) begin
      vpn = page_for(ctx, (bank + b) % BANKS, 21, 14'(500 + b));
      map_page(expected_base, ctx, vpn, 28'(next_random()), 4'hF);
      push_request(0, {ctx, vpn});
    end
    wait_issued(4'b0001);
    wait_cycles(100);
    check_reads(BANKS - 1 + 5, BANKS - 1 + 5, "eight walks take every walk slot");

    // The specification gives no figure from a walk's last beat to its fill. The hit is held to the 64 cycles
    // that it allows a response waiting in a busy bank, well above the fill, the freed entry and the hit itself.
    hit_request = scored_request(3, ctx, hit_page, 12'd0, 4'd1, 16'd63);
    hit_request.bound = FILL_BOUND_CYCLES;
    hit_request.bound_kind = BOUND_RELEASE;
    issue_queue[3].push_back(hit_request);
    wait_cycles(50);
    if (outstanding[3].size() == 0 && issue_queue[3].size() == 0 && !presenting[3]) begin
      report_error("the hit was answered while every miss-queue entry of its bank was in use");
    end

    // the leader's leaf beat, then the hit
    released_at = cycle;
    release_read(leaf_line);
    while (release_beat_cycle < released_at) begin
      @(posedge core_clk);
      if (cycle > released_at + WAIT_LIMIT_CYCLES) begin
        fail("timeout: the released leaf beat was never transferred");
      end
    end
    leaf_cycle = release_beat_cycle;
    while ((outstanding[3].size() > 0 || issue_queue[3].size() > 0 || presenting[3])
           && cycle <= leaf_cycle + FILL_BOUND_CYCLES) begin
      @(posedge core_clk);
    end
    if (outstanding[3].size() > 0 || issue_queue[3].size() > 0 || presenting[3]) begin
      report_error($sformatf("the hit on %h still waits %0d cycles after the leaf beat of its bank's returned walk, bound %0d",
                             hit_page, cycle - leaf_cycle, FILL_BOUND_CYCLES));
    end else begin
      $display("fill wait: hit answered %0d cycles after the leaf beat", last_response[3] - leaf_cycle);
    end

    // every held walk goes on
    repeat (BANKS - 1) begin
      release_read(context_line);
    end
    wait_idle("walks after the held beats");
    later_reads = 4 * (BANKS - 1) + 5 * (MISS_ENTRIES - 1) + 5 * (BANKS - 1);
    check_reads(later_reads, later_reads, "one walk for every page that missed, none for the hit");
  endtask

  // Interface specification, section Ordering and flow control: responses of a stream leave in request order, and
  // every accepted request gets exactly one response. The stream's oldest request misses and is held at its leaf,
  // so its response cannot come first. The next one misses in another bank, and the third hits. The miss's leaf
  // beat and the hit move one edge at a time against each other, so that in one of the steps both responses
  // complete in the same cycle behind the held one. Each pair of banks is run in both roles.
  task automatic test_window_pairs();
    localparam int PAIRS = 3;
    int hit_bank [PAIRS] = '{0, 1, 3};
    int miss_bank [PAIRS] = '{1, 0, 6};
    int head_bank [PAIRS] = '{2, 2, 4};
    logic [7:0] ctx;
    int index;
    ctx = 8'h4F;
    latency_low = 2;
    latency_high = 4;
    arready_percent = 100;
    for (int p = 0; p < PAIRS; p++) begin
      logic [35:0] hit_page;
      hit_page = page_for(ctx, hit_bank[p], 10, 14'(700 + p));
      map_page(expected_base, ctx, hit_page, 28'(next_random()), 4'hF);
      push_request(p % STREAMS, {ctx, hit_page});
      wait_idle("the pages that hit");
      for (int offset = -24; offset <= 24; offset++) begin
        logic [35:0] head_page;
        logic [35:0] miss_page;
        logic [39:0] head_leaf;
        logic [39:0] miss_leaf;
        int s;
        index = 64 * p + offset + 24;
        s = index % STREAMS;
        head_page = page_for(ctx, head_bank[p], 20 + offset + 24, 14'(1000 + index));
        miss_page = page_for(ctx, miss_bank[p], 20 + offset + 24, 14'(1200 + index));
        map_page(expected_base, ctx, head_page, 28'(next_random()), 4'hF);
        map_page(expected_base, ctx, miss_page, 28'(next_random()), 4'hF);
        head_leaf = {table_page(expected_base, ctx, head_page, 3), head_page[8:1], 4'd0};
        miss_leaf = {table_page(expected_base, ctx, miss_page, 3), miss_page[8:1], 4'd0};
        hold_armed[head_leaf] = 1;
        hold_armed[miss_leaf] = 1;
        push_request(s, {ctx, head_page});
        push_request(s, {ctx, miss_page});
        wait_held(head_leaf, 1);
        wait_held(miss_leaf, 1);
        wait_cycles(4);
        if (offset < 0) begin
          push_request(s, {ctx, hit_page});
          wait_cycles(-offset);
          release_read(miss_leaf);
        end else begin
          release_read(miss_leaf);
          wait_cycles(offset);
          push_request(s, {ctx, hit_page});
        end
        wait_cycles(60);
        release_read(head_leaf);
        wait_responses("a miss and a hit completing behind a held miss");
        wait_idle("a miss and a hit completing behind a held miss");
      end
      $display("window pairs: hit in bank %0d, miss in bank %0d, behind a miss in bank %0d", hit_bank[p], miss_bank[p],
               head_bank[p]);
    end
  endtask

  task automatic test_bus_reset();
    latency_low = 2;
    latency_high = 20;
    build_pool(128, 1, 4, 2);
    pool_warm = 64;
    warm_pool(0, 64);
    pool_warm = pool.size();
    traffic_mode = TRAFFIC_RANDOM;
    traffic_percent = 60;
    for (int index = 0; index < 3; index++) begin
      int first_beats;
      first_beats = bus_first_beats;
      repeat (150 + random_below(200)) @(posedge bus_clk);
      #(bus_period_ns * (0.1 + 0.3 * index));
      bus_reset_beats = index > 0;
      bus_rst_n = 1'b0;
      repeat (6 + 5 * index) @(posedge bus_clk);
      #(bus_period_ns * (0.6 - 0.2 * index));
      bus_rst_n = 1'b1;
      repeat (12) @(posedge bus_clk);
      if (bus_first_beats != first_beats + 1) begin
        report_error($sformatf("the beat at the fourth bus_clk edge after bus reset %0d was not sent", index));
      end
    end
    if (bus_beats_in_reset == 0) begin
      report_error("no beats were offered during a bus reset");
    end
    repeat (200) @(posedge bus_clk);
    traffic_mode = TRAFFIC_NONE;
    wait_idle("bus reset drain");
  endtask

  // clocks

  initial begin
    core_clk = 1'b0;
    core_period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    bus_clk = 1'b0;
    bus_period_ns = 0.833;
    #0.3;
    forever begin
      #(bus_period_ns / 2.0);
      bus_clk = ~bus_clk;
    end
  end

  // the run

  // The design's assertions hold from the first reset on. Before it, a gate-level netlist starts with
  // arbitrary register contents, so they are switched off until the reset has passed the synchronizers.
  initial begin
    $assertoff;
    core_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    req_valid = '0;
    req_hdr = '0;
    rsp_ready = '0;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_in_last = 1'b0;
    cfg_ack_ready = 1'b0;
    bus_enable = 1'b1;
    bus_reset_beats = 1'b0;
    errors = 0;
    cycle = 0;
    current_case = 0;
    command_index = -1;
    next_table_page = 28'h1000;
    read_presenting = 1'b0;
    read_presented = '{default: '0};
    reads_seen = 0;
    ids_outstanding = '0;
    latency_low = 2;
    latency_high = 12;
    arready_percent = 100;
    release_beat_cycle = 0;
    ar_waiting = 1'b0;
    ar_address_seen = '0;
    ar_id_seen = '0;
    presenting = '0;
    rsp_waiting = '0;
    responses_total = 0;
    accepted_total = 0;
    responses_this_cycle = 0;
    last_latency = 0;
    measuring = 1'b0;
    first_ready_due = '0;
    first_accept_due = '0;
    config_first_due = 1'b0;
    config_first_ready = 0;
    config_first_accept_due = 1'b0;
    config_presenting = 1'b0;
    config_presented = '{default: '0};
    packet_open = 1'b0;
    ack_waiting = 1'b0;
    ack_seen = '0;
    ack_mode = READY_HIGH;
    last_config_accept = 0;
    packets_loaded = 0;
    packets_pushed = 0;
    traffic_mode = TRAFFIC_NONE;
    traffic_percent = 0;
    pool_warm = 0;
    expected_base = '0;
    reset_cleared = 1'b0;
    quiet_after_reset = 1'b0;
    ready_before = '0;
    config_ready_before = 1'b0;
    clearing_after_reset = 1'b0;
    release_cycle = 0;
    core_reset_edges = 0;
    core_checks_on = 1'b0;
    ready_check_left = 0;
    ready_check_stream = 0;
    ready_check_pattern = READY_ALTERNATES;
    ready_check_last = 1'b0;
    ready_check_started = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      presented[s] = '{default: '0};
      last_accept[s] = 0;
      previous_accept[s] = 0;
      last_response[s] = 0;
      first_ready_cycle[s] = 0;
      response_mode[s] = READY_HIGH;
      next_tag[s] = 20'(s * 20'h10000);
      most_outstanding[s] = 0;
      most_in_bank[s] = 0;
      rsp_seen[s] = '0;
      pattern_index[s] = 0;
      for (int b = 0; b < BANKS; b++) begin
        bank_outstanding[s][b] = 0;
      end
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    bus_seed = 32'hC0DE_0000 ^ seed;
    wait_cycles(6);
    $asserton;
    $display("run test=%s seed=%0d core period %0.4f ns, bus period %0.4f ns", test_name, seed, core_period_ns, bus_period_ns);
    #(core_period_ns * 0.31);
    bus_rst_n = 1'b1;
    wait_cycles(6);
    #(core_period_ns * 0.43);
    core_rst_n = 1'b1;
    wait_core_ready();
    $display("core reset released, ready after cycle %0d", cycle);

    case (test_name)
      "workload": test_workload();
      "hashed": test_hashed();
      "latency": begin
        test_latency();
        test_fill_wait();
      end
      "core_reset": test_core_reset();
      "bus_reset": test_bus_reset();
      "sweep": begin
        test_sweep();
        test_replacement_race();
      end
      "fill_wait": test_fill_wait();
      "invalidate": begin
        run_script(test_name);
        test_invalidation_pairs();
      end
      "misses": begin
        run_script(test_name);
        test_window_pairs();
      end
      "faults", "backpressure", "config", "races": run_script(test_name);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // drain, then nothing may move
    wait_idle("the end of the run");
    repeat (60) begin
      @(posedge core_clk);
      if (rsp_valid != 0 || cfg_ack_valid) begin
        report_error("a response or acknowledgement after every request and packet was answered");
      end
    end
    repeat (4) @(posedge bus_clk);
    if (bus_errors != 0) begin
      report_error($sformatf("%0d egress bus errors", bus_errors));
    end
    if (bus_beats_seen < 100) begin
      report_error($sformatf("only %0d egress bus beats carried", bus_beats_seen));
    end
    $display("%0d requests, %0d responses, %0d of %0d bus beats carried, in %0d cycles", accepted_total, responses_total,
             bus_beats_seen, bus_beats_sent, cycle);
    for (int s = 0; s < STREAMS; s++) begin
      $display("stream %0d: at most %0d requests outstanding, %0d in one bank", s, most_outstanding[s], most_in_bank[s]);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
