module atu_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         all_swept,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [95:0]  req_hdr,
  output logic [7:0]   offer_target,
  output logic [5:0]   offer_seq,
  output logic [95:0]  offer_hdr,
  input  logic         offer_taken,
  input  logic [7:0]   bank_open,
  input  logic [7:0]   bank_crowded,
  output logic         commit_valid,
  output logic [2:0]   commit_bank,
  input  logic         release_valid,
  input  logic [2:0]   release_bank,
  input  logic         pull_stop,
  input  logic [2:0]   backlog
);

  logic        offer_valid;
  logic [3:0]  entry_valid;
  logic [3:0]  present;
  logic [3:0]  fresh;
  logic [3:0]  entry_clk;
  logic [95:0] header [4];
  logic [5:0]  seq [4];
  logic [2:0]  bank [4];
  logic [2:0]  gap [4][4];
  logic [3:0]  older [4];
  logic [3:0]  older_kept [4];
  logic [3:0]  offered;
  logic [3:0]  granted_pick;
  logic [3:0]  refused_pick;
  logic [1:0]  granted_entry;
  logic [1:0]  refused_entry;
  logic [7:0]  granted_target;
  logic [7:0]  refused_target;
  logic        granted_bypass;
  logic        refused_bypass;
  logic [1:0]  offer_entry;
  logic [1:0]  entry_next;
  logic [1:0]  select_inverted;
  logic [3:0]  select_onehot;
  logic [3:0]  select_skip;
  logic [7:0]  offer_crowded;
  logic [3:0]  capture;
  logic        accept;
  logic        arrival;
  logic        ready_last;
  logic        landed;
  logic [3:0]  capture_last;
  logic        bypass_last;
  logic [3:0]  kept_last;
  logic [3:0]  taken;
  logic [3:0]  kept;
  logic        bypass;
  logic [3:0]  direct_pick;
  logic [7:0]  direct_target;
  logic [7:0]  planned_target;
  logic [5:0]  seq_count;
  logic [5:0]  seq_following;
  logic [5:0]  next_seq;
  logic [7:0][5:0] bank_count;
  logic [7:0]  bank_commit;
  logic [7:0]  bank_release;
  logic [6:0]  outstanding;
  logic        kept_three;
  logic        window_ok;
  logic        outstanding_ok;
  logic [7:0]  bank_ok;

  function automatic logic [2:0] page_bank(input logic [95:0] hdr);
    return hdr[14:12] ^ hdr[25:23] ^ hdr[50:48];
  endfunction

  // sequence numbers from an older to a newer entry, three and more all read as three plus the far bit
  function automatic logic [2:0] seq_gap(input logic [5:0] newer, input logic [5:0] elder);
    logic [5:0] distance;
    distance = newer - elder;
    if (newer < elder) begin
      distance = distance - 6'd16;
    end
    return {distance[5:2] != 4'd0, distance[1:0]};
  endfunction

  // Port capture. req_valid is only registered here and a transfer counts from the next cycle, because
  // the pins leave no time for logic after the wire from the west edge.
  always_ff @(posedge clk) begin
    arrival <= req_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_last <= 1'b0;
      bypass_last <= 1'b1;
    end else begin
      ready_last <= req_ready;
      bypass_last <= bypass;
    end
  end

  always_ff @(posedge clk) begin
    capture_last <= capture;
    kept_last <= kept;
  end

  // the entry written at the last edge holds a header if that edge took a transfer
  assign accept = req_valid & req_ready;
  assign landed = arrival & ready_last;
  assign fresh = capture_last & {4{landed}};
  assign present = entry_valid | fresh;

  // the lowest free entry takes the next transfer straight from the pins
  assign capture[0] = ~present[0];
  assign capture[1] = present[0] & ~present[1];
  assign capture[2] = &present[1:0] & ~present[2];
  assign capture[3] = &present[2:0] & ~present[3];

  // An entry is written in place, together with its seq and distance to the entries before it, and its
  // bank is hashed from the stored header. The lowest free entry loads in every cycle, transfer or not,
  // because req_valid arrives from the west pins too late for the gate. What a free entry holds is never
  // used, and the entry stops loading at the edge that accepts a transfer.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [95:0] stored_header;
    logic [5:0]  stored_seq;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored_header <= req_hdr;
      stored_seq <= next_seq;
    end

    for (genvar j = 0; j < 4; j++) begin : g_gap
      if (j != i) begin : g_other
        logic [2:0] stored_gap;

        always_ff @(posedge entry_clk[i]) begin
          stored_gap <= seq_gap(next_seq, seq[j]);
        end

        assign gap[i][j] = stored_gap;
      end else begin : g_self
        assign gap[i][j] = '0;
      end
    end

    assign header[i] = stored_header;
    assign bank[i] = page_bank(stored_header);
    assign seq[i] = stored_seq;
  end

  // Offer for the next cycle. The oldest entry of each bank may go, and among those the oldest whose bank
  // has a credit and is not crowded. Both outcomes of this cycle's offer are planned from registers, so the
  // grant only selects between them: after a grant the offered entry is gone and a crowded bank will see a
  // refused stream again, after a refusal the same bank is tried again unless it had no credit.
  function automatic logic [3:0] plan(input logic [3:0] present, input logic [7:0] avoid);
    logic [3:0] oldest;
    logic [2:0] distance;
    logic [3:0] eligible;
    logic [3:0] preferred;
    logic [3:0] clear;
    logic [3:0] candidate;
    for (int i = 0; i < 4; i++) begin
      oldest[i] = present[i] && (present & older[i]) == 4'd0;
    end
    for (int i = 0; i < 4; i++) begin
      distance = '0;
      for (int j = 0; j < 4; j++) begin
        distance = distance | (gap[i][j] & {3{oldest[j]}});
      end
      eligible[i] = present[i] && (oldest[i] || (!distance[2] && 3'(distance[1:0]) + backlog < 3'd4));
      for (int j = 0; j < 4; j++) begin
        if (present[j] && older[i][j] && bank[j] == bank[i]) begin
          eligible[i] = 1'b0;
        end
      end
      preferred[i] = eligible[i] && bank_open[bank[i]];
      clear[i] = preferred[i] && !avoid[bank[i]];
    end
    candidate = clear != 4'd0 ? clear : preferred != 4'd0 ? preferred : eligible;
    for (int i = 0; i < 4; i++) begin
      plan[i] = candidate[i] && (candidate & older[i]) == 4'd0;
    end
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    return {onehot[2] | onehot[3], onehot[1] | onehot[3]};
  endfunction

  always_comb begin
    offered = {3'd0, offer_valid} << offer_entry;
    taken = offered & {4{offer_taken}};
    kept = present & ~taken;
    offer_crowded = bank_crowded & ~offer_target;
    granted_pick = plan(present & ~offered, bank_crowded);
    refused_pick = plan(present, offer_crowded);
    granted_entry = encode(granted_pick);
    refused_entry = encode(refused_pick);
    granted_target = '0;
    refused_target = '0;
    for (int i = 0; i < 4; i++) begin
      granted_target = granted_target | ({8{granted_pick[i]}} & (8'd1 << bank[i]));
      refused_target = refused_target | ({8{refused_pick[i]}} & (8'd1 << bank[i]));
    end
    granted_bypass = (present & ~offered) == 4'd0;
    refused_bypass = present == 4'd0;
    bypass = offer_taken ? granted_bypass : refused_bypass;
  end

  // a new header is offered from its entry in the cycle after it arrives when nothing older waits, so a hit
  // loses no cycle here
  always_comb begin
    if (bypass) begin
      entry_next = encode(capture);
    end else if (offer_taken) begin
      entry_next = granted_entry;
    end else begin
      entry_next = refused_entry;
    end
  end

  // The offered header reaches every bank's request register, so each quarter of it is selected by a
  // copy of the entry of its own. The copies are kept in four encodings, since synthesis merges equal
  // registers.
  always_ff @(posedge clk) begin
    offer_entry <= entry_next;
    select_inverted <= ~entry_next;
    select_onehot <= 4'd1 << entry_next;
    select_skip <= ~(4'd1 << entry_next);
  end

  // The offer's bank, one-hot and zero without an offer. An entry offered from the window has its bank
  // planned in a register, so that dispatch starts from registers. A header offered in the cycle after
  // its transfer is hashed from its entry in front of dispatch, because the west pins leave no time for
  // the hash before the entry.
  assign offer_valid = ~bypass_last | landed;
  assign direct_pick = capture_last & {4{bypass_last & landed}};

  always_comb begin
    direct_target = '0;
    for (int i = 0; i < 4; i++) begin
      direct_target = direct_target | ({8{direct_pick[i]}} & (8'd1 << bank[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      planned_target <= '0;
    end else begin
      if (bypass) begin
        planned_target <= '0;
      end else if (offer_taken) begin
        planned_target <= granted_target;
      end else begin
        planned_target <= refused_target;
      end
    end
  end

  assign offer_target = direct_target | planned_target;

  always_comb begin
    offer_hdr[23:0] = header[offer_entry][23:0];
    offer_hdr[47:24] = header[~select_inverted][47:24];
    offer_hdr[71:48] = '0;
    offer_hdr[95:72] = '0;
    for (int i = 0; i < 4; i++) begin
      offer_hdr[71:48] = offer_hdr[71:48] | (header[i][71:48] & {24{select_onehot[i]}});
      offer_hdr[95:72] = offer_hdr[95:72] | (header[i][95:72] & {24{~select_skip[i]}});
    end
  end
  assign offer_seq = seq[offer_entry];

  // sequence number and bank of the entry accepted at the last edge, in arrival order
  always_comb begin
    commit_valid = |fresh;
    commit_bank = '0;
    for (int i = 0; i < 4; i++) begin
      commit_bank = commit_bank | (bank[i] & {3{fresh[i]}});
    end
    for (int b = 0; b < 8; b++) begin
      bank_commit[b] = commit_valid && commit_bank == 3'(b);
      bank_release[b] = release_valid && release_bank == 3'(b);
    end
  end

  // Ready for the next cycle. A transfer is assumed in this cycle whenever ready is high, because
  // req_valid is not seen before the edge, and the next one is assumed to come and to go to any bank.
  always_comb begin
    kept_three = (kept[0] & kept[1] & (kept[2] | kept[3])) | (kept[2] & kept[3] & (kept[0] | kept[1]));
    window_ok = !kept_three || (kept != 4'b1111 && !req_ready);
    outstanding_ok = outstanding + 7'(landed) + 7'(req_ready) < 7'd48;
    for (int b = 0; b < 8; b++) begin
      bank_ok[b] = bank_count[b] < 6'd30
                   || (bank_count[b] == 6'd30 && !(bank_commit[b] && req_ready))
                   || (bank_count[b] == 6'd31 && !bank_commit[b] && !req_ready);
    end
  end

  // seq of the next transfer, with the last edge's transfer counted
  assign next_seq = landed ? seq_following : seq_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
      entry_valid <= '0;
      seq_count <= '0;
      seq_following <= 6'd1;
      outstanding <= '0;
      for (int b = 0; b < 8; b++) begin
        bank_count[b] <= '0;
      end
    end else begin
      req_ready <= all_swept & ~pull_stop & window_ok & outstanding_ok & (&bank_ok);
      entry_valid <= kept;
      if (landed) begin
        seq_count <= seq_following;
        seq_following <= seq_following == 6'd47 ? 6'd0 : seq_following + 6'd1;
      end
      outstanding <= outstanding + 7'(landed) - 7'(release_valid);
      for (int b = 0; b < 8; b++) begin
        bank_count[b] <= bank_count[b] + 6'(bank_commit[b]) - 6'(bank_release[b]);
      end
    end
  end

  // age order: a new entry is younger than every entry that stayed at its transfer
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      older[i] = fresh[i] ? kept_last : older_kept[i] & ~fresh;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      older_kept[i] <= older[i];
    end
  end

  // invariants
  assert property (@(posedge clk) rst || !accept || capture != 4'b0000);
  assert property (@(posedge clk) rst || !offer_taken || (offer_valid && present[offer_entry]));
  assert property (@(posedge clk) rst || (select_inverted == ~offer_entry && select_onehot == 4'd1 << offer_entry
                                          && select_skip == ~select_onehot));
  assert property (@(posedge clk) rst || offer_target == (offer_valid ? 8'd1 << bank[offer_entry] : 8'd0));
  assert property (@(posedge clk) rst || outstanding + 7'(landed) <= 7'd48);

endmodule
