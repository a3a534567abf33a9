module atu_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         all_swept,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [95:0]  req_hdr,
  output logic [3:0]   entry_request,
  output logic [7:0]   bank_request,
  output logic [31:0]  entry_bank,
  output logic [23:0]  entry_seq,
  output logic [19:0]  entry_slot,
  output logic [383:0] entry_hdr,
  input  logic [3:0]   entry_grant,
  output logic         commit_valid,
  output logic [2:0]   commit_bank,
  input  logic         release_valid,
  input  logic [2:0]   release_bank,
  input  logic         pull_stop
);

  logic [3:0]  entry_valid;
  logic [3:0]  entry_new;
  logic [3:0]  entry_clk;
  logic [95:0] header [4];
  logic [2:0]  bank [4];
  logic [7:0]  bank_select [4];
  logic [5:0]  seq [4];
  logic [4:0]  stored_slot [4];
  logic [3:0]  blocker [4];
  logic [2:0]  arrival_bank;
  logic [3:0]  same_bank;
  logic [3:0]  capture;
  logic        accept;
  logic [3:0]  arrived;
  logic [3:0]  valid_next;
  logic [3:0]  kept;
  logic [3:0]  blocker_next [4];
  logic [3:0]  request_next;
  logic [7:0]  select_next [4];
  logic [7:0]  bank_request_next;
  logic [5:0]  next_seq;
  logic [4:0]  next_slot [8];
  logic [5:0]  bank_count [8];
  logic [7:0]  bank_commit;
  logic [7:0]  bank_release;
  logic [6:0]  outstanding;
  logic        kept_three;
  logic        arrival_here;
  logic        window_ok;
  logic        outstanding_ok;
  logic [7:0]  bank_ok;

  // the lowest free entry is the port register of the next transfer
  assign capture[0] = ~entry_valid[0];
  assign capture[1] = entry_valid[0] & ~entry_valid[1];
  assign capture[2] = &entry_valid[1:0] & ~entry_valid[2];
  assign capture[3] = &entry_valid[2:0] & ~entry_valid[3];
  assign accept = req_valid & req_ready;
  assign arrived = capture & {4{accept}};

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [95:0] stored_header;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrived[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored_header <= req_hdr;
    end

    assign header[i] = stored_header;
  end

  // page hash at the port, bank bits only; the bank forms the set itself
  assign arrival_bank = req_hdr[14:12] ^ req_hdr[25:23] ^ req_hdr[50:48];

  // an entry asks for its bank once no older entry of the same bank waits. The older ones are noted as
  // it arrives, and the request is registered from the next state, so dispatch starts from flops.
  always_comb begin
    kept = entry_valid & ~entry_grant;
    valid_next = kept | arrived;
    for (int j = 0; j < 4; j++) begin
      same_bank[j] = entry_valid[j] && bank[j] == arrival_bank;
    end
    bank_request_next = '0;
    for (int i = 0; i < 4; i++) begin
      blocker_next[i] = arrived[i] ? same_bank : blocker[i] & ~arrived;
      request_next[i] = valid_next[i] && (blocker_next[i] & valid_next) == 4'd0;
      select_next[i] = arrived[i] ? 8'd1 << arrival_bank : bank_select[i];
      bank_request_next = bank_request_next | (select_next[i] & {8{request_next[i]}});
    end
  end

  // sequence number and slot of the entry accepted at the last edge
  always_comb begin
    commit_valid = |entry_new;
    commit_bank = '0;
    for (int i = 0; i < 4; i++) begin
      if (entry_new[i]) begin
        commit_bank = bank[i];
      end
    end
    for (int b = 0; b < 8; b++) begin
      bank_commit[b] = commit_valid && commit_bank == 3'(b);
      bank_release[b] = release_valid && release_bank == 3'(b);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_bank[8*i +: 8] = bank_select[i];
      entry_seq[6*i +: 6] = seq[i];
      entry_slot[5*i +: 5] = entry_new[i] ? next_slot[bank[i]] : stored_slot[i];
      entry_hdr[96*i +: 96] = header[i];
    end
  end

  // ready for the next cycle: the transfer of this cycle is counted, and the next one is assumed to
  // come and to go to any bank
  always_comb begin
    kept_three = (kept[0] & kept[1] & (kept[2] | kept[3])) | (kept[2] & kept[3] & (kept[0] | kept[1]));
    window_ok = !kept_three || (kept != 4'b1111 && !accept);
    outstanding_ok = outstanding < 7'd47 || (outstanding == 7'd47 && !accept);
    for (int b = 0; b < 8; b++) begin
      arrival_here = accept && arrival_bank == 3'(b);
      bank_ok[b] = bank_count[b] < 6'd30
                   || (bank_count[b] == 6'd30 && !(bank_commit[b] && arrival_here))
                   || (bank_count[b] == 6'd31 && !bank_commit[b] && !arrival_here);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
      entry_request <= '0;
      bank_request <= '0;
      entry_valid <= '0;
      entry_new <= '0;
      next_seq <= '0;
      outstanding <= '0;
      for (int b = 0; b < 8; b++) begin
        next_slot[b] <= '0;
        bank_count[b] <= '0;
      end
    end else begin
      req_ready <= all_swept & ~pull_stop & window_ok & outstanding_ok & (&bank_ok);
      entry_request <= request_next;
      bank_request <= bank_request_next;
      entry_valid <= valid_next;
      entry_new <= arrived;
      next_seq <= next_seq + 6'(accept);
      outstanding <= outstanding + 7'(accept) - 7'(release_valid);
      for (int b = 0; b < 8; b++) begin
        next_slot[b] <= next_slot[b] + 5'(bank_commit[b]);
        bank_count[b] <= bank_count[b] + 6'(bank_commit[b]) - 6'(bank_release[b]);
      end
    end
  end

  // none of these needs a reset, because each is written as its entry fills
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      blocker[i] <= blocker_next[i];
      bank_select[i] <= select_next[i];
      if (arrived[i]) begin
        bank[i] <= arrival_bank;
        seq[i] <= next_seq;
      end
      if (entry_new[i]) begin
        stored_slot[i] <= next_slot[bank[i]];
      end
    end
  end

  // invariants
  assert property (@(posedge clk) rst || !accept || capture != 4'b0000);
  assert property (@(posedge clk) rst || (entry_grant & ~entry_request) == 4'b0000);
  assert property (@(posedge clk) rst || outstanding <= 7'd48);

endmodule
