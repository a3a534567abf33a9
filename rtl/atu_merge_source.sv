module atu_merge_source (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rsp_clear,
  input  logic         commit_valid,
  input  logic [2:0]   commit_bank,
  input  logic [7:0]   cpl_valid,
  input  logic [47:0]  cpl_seq,
  input  logic [47:0]  push_seq,
  input  logic [511:0] push_word,
  input  logic [383:0] push_decode,
  input  logic [7:0]   held_valid,
  input  logic [47:0]  held_seq,
  input  logic [511:0] held_word,
  output logic [7:0]   held_taken,
  output logic         pull_request,
  output logic [2:0]   pull_bank,
  output logic [5:0]   pull_seq,
  output logic [4:0]   pull_slot,
  input  logic         pull_grant,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_hdr,
  output logic         release_valid,
  output logic [2:0]   release_bank,
  output logic         pull_stop,
  output logic [2:0]   backlog,
  input  logic         drain_snapshot,
  output logic         drain_clear
);

  localparam int DEPTH = 48;
  localparam logic [3:0] LAST_ROW = 4'(DEPTH / 4 - 1);

  logic [3:0]  head_row;
  logic [3:0]  head_row_next;
  logic [1:0]  head_index;
  logic [3:0]  commit_row;
  logic [1:0]  commit_index;
  logic [5:0]  pending;
  logic [2:0]  order_bank [DEPTH];
  logic [DEPTH-1:0] notice;
  logic [DEPTH-1:0] notice_set;
  logic [DEPTH-1:0] notice_clear;
  logic [3:0]  buffer_valid;
  logic [3:0]  buffer_pulling;
  logic [3:0]  buffer_clk;
  logic [63:0] buffer_data [4];
  logic [2:0]  buffer_bank [4];
  logic [7:0][4:0] delivered_slot;
  logic [2:0]  rsp_bank;
  logic        rsp_clk;
  logic [63:0] rsp_inverted;
  logic        rsp_load;
  logic [63:0] delivered_word;
  logic [63:0] rsp_word;
  logic        skid_valid;
  logic        skid_clk;
  logic [63:0] skid_word;
  logic [2:0]  skid_bank;
  logic [5:0]  drain_remaining;

  logic [7:0]  push_valid;
  logic [1:0]  following_index;
  logic [3:0]  following_head_row;
  logic [7:0]  head_now;
  logic [7:0]  head_following;
  logic [7:0]  window_now;
  logic [7:0]  window_following;
  logic [7:0]  head_pick;
  logic [7:0]  head_skip;
  logic [63:0] head_word;
  logic [5:0]  window_seq [4];
  logic [2:0]  window_bank [4];
  logic [3:0]  window_notice;
  logic [3:0]  late_notice;
  logic [3:0]  entering;
  logic [3:0]  row_after [4];
  logic [3:0]  committed_here;
  logic [7:0]  at_head;
  logic [7:0]  in_window;
  logic [7:0]  select;
  logic        capture_valid;
  logic [1:0]  capture_index;
  logic [2:0]  capture_bank;
  logic [2:0]  head_bank;
  logic [63:0] capture_data;
  logic        head_captured;
  logic        from_buffer;
  logic [2:0]  delivered_bank;
  logic        deliver;
  logic        direct;
  logic        transfer;
  logic        pulled_write;
  logic [1:0]  pulled_index;
  logic [2:0]  pulled_bank;
  logic [63:0] pulled_data;
  logic [3:0]  buffer_write;
  logic [1:0]  pull_index;
  logic [1:0]  found;
  logic [1:0]  candidate_valid;
  logic [1:0]  candidate_index [2];
  logic [2:0]  candidate_bank [2];
  logic [4:0]  candidate_slot [2];
  logic [4:0]  window_slot [4];
  logic [1:0]  position;
  logic [1:0]  behind;
  logic [2:0]  earlier;

  // window of the four oldest responses; buffer entry i holds the one whose seq ends in i
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window_seq[i] = {2'(i) < head_index ? head_row_next : head_row, 2'(i)};
    end
  end

  // Each completion is compared with the head and the window as it is registered, both for the head
  // that stays and for the head that a delivery in this cycle moves on, and the delivery picks one.
  // The push select then starts from registers. When the head moves on to the next row, the new next
  // row is never compared, because the head index is zero and no position lies before it.
  always_comb begin
    following_index = head_index + 2'd1;
    following_head_row = head_index == 2'd3 ? head_row_next : head_row;
    for (int b = 0; b < 8; b++) begin
      head_now[b] = cpl_seq[6*b +: 6] == {head_row, head_index};
      head_following[b] = cpl_seq[6*b +: 6] == {following_head_row, following_index};
      window_now[b] = cpl_seq[6*b+2 +: 4] == (cpl_seq[6*b +: 2] < head_index ? head_row_next : head_row);
      window_following[b] = cpl_seq[6*b+2 +: 4]
                            == (cpl_seq[6*b +: 2] < following_index ? head_row_next : following_head_row);
    end
  end

  // head_skip holds at_head inverted for the 64-bit word select alone, so that synthesis keeps it apart
  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= '0;
      at_head <= '0;
      head_skip <= '1;
      in_window <= '0;
    end else begin
      push_valid <= cpl_valid;
      at_head <= cpl_valid & (deliver ? head_following : head_now);
      head_skip <= ~(cpl_valid & (deliver ? head_following : head_now));
      in_window <= cpl_valid & (deliver ? window_following : window_now);
    end
  end

  assign head_pick = ~head_skip;

  // One push a cycle is captured, the head's if it came, else the lowest bank's in the window.
  // The rest become notices and are pulled from the bank.
  always_comb begin
    select = at_head != 8'd0 ? at_head : in_window & ~(in_window - 8'd1);
    capture_valid = select != 8'd0;
    head_captured = at_head != 8'd0;
    capture_index = '0;
    capture_bank = '0;
    head_bank = '0;
    capture_data = '0;
    head_word = '0;
    late_notice = '0;
    for (int b = 0; b < 8; b++) begin
      capture_index = capture_index | (push_seq[6*b +: 2] & {2{select[b]}});
      if (select[b]) begin
        capture_bank = capture_bank | 3'(b);
      end
      if (at_head[b]) begin
        head_bank = head_bank | 3'(b);
      end
      capture_data = capture_data | (push_word[64*b +: 64] & {64{select[b]}});
      head_word = head_word | (push_word[64*b +: 64] & {64{head_pick[b]}});
      if (in_window[b] && !select[b]) begin
        late_notice[push_seq[6*b +: 2]] = 1'b1;
      end
    end
  end

  assign from_buffer = buffer_valid[head_index];
  assign deliver = ~skid_valid & (from_buffer | head_captured);
  assign direct = deliver & ~from_buffer;
  assign transfer = rsp_valid & rsp_ready;
  // a delivery that is not from the buffer is the head's capture, so its bank skips the window priority
  assign delivered_bank = from_buffer ? buffer_bank[head_index] : head_bank;

  // responses fetched back from the banks, one a cycle
  always_comb begin
    held_taken = held_valid & ~(held_valid - 8'd1);
    pulled_write = |held_valid;
    pulled_index = '0;
    pulled_bank = '0;
    pulled_data = '0;
    for (int b = 0; b < 8; b++) begin
      pulled_index = pulled_index | (held_seq[6*b +: 2] & {2{held_taken[b]}});
      if (held_taken[b]) begin
        pulled_bank = pulled_bank | 3'(b);
      end
      pulled_data = pulled_data | (held_word[64*b +: 64] & {64{held_taken[b]}});
    end
    for (int i = 0; i < 4; i++) begin
      buffer_write[i] = (capture_valid && capture_index == 2'(i) && !(direct && head_index == 2'(i)))
                        || (pulled_write && pulled_index == 2'(i));
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_buffer
    logic [63:0] stored_word;
    logic [2:0]  stored_bank;
    logic        capture_here;
    logic        pulled_here;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_write[i]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[i])
    );

    // a push and a pulled response never meet in one entry, so the two are simply ORed
    assign capture_here = capture_valid && capture_index == 2'(i);
    assign pulled_here = pulled_write && pulled_index == 2'(i);

    always_ff @(posedge buffer_clk[i]) begin
      stored_word <= (capture_data & {64{capture_here}}) | (pulled_data & {64{pulled_here}});
      stored_bank <= (capture_bank & {3{capture_here}}) | (pulled_bank & {3{pulled_here}});
    end

    assign buffer_data[i] = stored_word;
    assign buffer_bank[i] = stored_bank;
  end

  // pushes outside the window are noticed, and pulled once they reach it
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      notice_set[e] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        notice_set[e] = notice_set[e] | (push_decode[DEPTH*b+e] & push_valid[b] & ~in_window[b]);
      end
      notice_clear[e] = pull_grant && pull_seq == 6'(e);
    end
  end

  // the two oldest noticed responses in the window, each with its slot found from the slots delivered;
  // the request is registered, and a grant moves it on to the second
  always_comb begin
    found = '0;
    candidate_valid = '0;
    for (int c = 0; c < 2; c++) begin
      candidate_index[c] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      position = head_index + 2'(k);
      if (window_notice[position] && found != 2'd2) begin
        candidate_valid[found[0]] = 1'b1;
        candidate_index[found[0]] = position;
        found = found + 2'd1;
      end
    end
    for (int c = 0; c < 2; c++) begin
      candidate_bank[c] = window_bank[candidate_index[c]];
      candidate_slot[c] = window_slot[candidate_index[c]];
    end
  end

  // slot of every window position, from the slots delivered and the older positions of the same bank
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      earlier = '0;
      for (int k = 1; k < 4; k++) begin
        behind = 2'(i) - 2'(k);
        if (2'(k) <= 2'(i) - head_index && window_bank[behind] == window_bank[i]) begin
          earlier = earlier + 3'd1;
        end
      end
      window_slot[i] = delivered_slot[window_bank[i]] + 5'(earlier);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pull_request <= 1'b0;
    end else begin
      pull_request <= candidate_valid[pull_grant];
    end
  end

  always_ff @(posedge clk) begin
    pull_index <= candidate_index[pull_grant];
    pull_bank <= candidate_bank[pull_grant];
    pull_seq <= window_seq[candidate_index[pull_grant]];
    pull_slot <= candidate_slot[pull_grant];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_row <= '0;
      head_index <= '0;
      head_row_next <= 4'd1;
      commit_row <= '0;
      commit_index <= '0;
      pending <= '0;
      notice <= '0;
      buffer_valid <= '0;
      buffer_pulling <= '0;
      release_valid <= 1'b0;
      pull_stop <= 1'b0;
      backlog <= '0;
      drain_remaining <= '0;
      for (int b = 0; b < 8; b++) begin
        delivered_slot[b] <= '0;
      end
    end else begin
      pending <= pending + 6'(commit_valid) - 6'(release_valid);
      release_valid <= transfer;
      notice <= (notice & ~notice_clear) | notice_set;
      buffer_valid <= (buffer_valid | buffer_write) & ~({3'd0, deliver} << head_index);
      buffer_pulling <= (buffer_pulling & ~({3'd0, pulled_write} << pulled_index)) | ({3'd0, pull_grant} << pull_index);
      if (commit_valid) begin
        commit_index <= commit_index + 2'd1;
        if (commit_index == 2'd3) begin
          commit_row <= commit_row == LAST_ROW ? 4'd0 : commit_row + 4'd1;
        end
      end
      if (deliver) begin
        head_index <= head_index + 2'd1;
        delivered_slot[delivered_bank] <= delivered_slot[delivered_bank] + 5'd1;
      end
      if (deliver && head_index == 2'd3) begin
        head_row <= head_row_next;
        head_row_next <= head_row_next == LAST_ROW ? 4'd0 : head_row_next + 4'd1;
      end
      // with responses to fetch back and the oldest one ready, new headers would only add to the backlog
      pull_stop <= ((|notice) | (|window_notice) | (|buffer_pulling))
                   & (buffer_valid[head_index] | window_notice[head_index] | buffer_pulling[head_index]);
      backlog <= 3'(buffer_valid[0]) + 3'(buffer_valid[1]) + 3'(buffer_valid[2]) + 3'(buffer_valid[3]);
      if (drain_snapshot) begin
        drain_remaining <= pending - 6'(release_valid);
      end else if (release_valid && drain_remaining != 6'd0) begin
        drain_remaining <= drain_remaining - 6'd1;
      end
    end
  end

  // Output register and skid entry. The merge delivers while the skid entry is empty, so rsp_ready only
  // loads the output register and moves the skid entry, and a delivery with the register free goes straight
  // through without a cycle in the skid entry.
  assign rsp_load = (~rsp_valid | rsp_ready) & (skid_valid | deliver);

  // a core reset clears the response valid two cycles ahead of the spine
  always_ff @(posedge clk) begin
    if (rst || rsp_clear) begin
      rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (~rsp_valid | rsp_ready) begin
        rsp_valid <= skid_valid | deliver;
      end
      skid_valid <= rsp_valid & ~rsp_ready & (skid_valid | deliver);
    end
  end

  atu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (deliver),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_comb begin
    delivered_word = head_word & {64{~from_buffer}};
    for (int i = 0; i < 4; i++) begin
      delivered_word = delivered_word | (buffer_data[i] & {64{from_buffer & head_index == 2'(i)}});
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= delivered_word;
    skid_bank <= delivered_bank;
  end

  // output select, one-hot from registers and the head's capture
  always_comb begin
    rsp_word = (skid_word & {64{skid_valid}}) | (head_word & {64{~skid_valid & ~from_buffer}});
    for (int i = 0; i < 4; i++) begin
      rsp_word = rsp_word | (buffer_data[i] & {64{~skid_valid & from_buffer & head_index == 2'(i)}});
    end
  end

  atu_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_load),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  // The output register holds its word inverted, so that the flops' inverting outputs drive the pins
  // without an inverter on each bit.
  always_ff @(posedge rsp_clk) begin
    rsp_inverted <= ~rsp_word;
    rsp_bank <= skid_valid ? skid_bank : delivered_bank;
  end

  // order queue, one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_order
    logic       order_clk;
    logic [2:0] stored_bank;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit_valid && {commit_row, commit_index} == 6'(e)),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk) begin
      stored_bank <= commit_bank;
    end

    assign order_bank[e] = stored_bank;
  end

  // qualified by release_valid, so it loads every cycle
  always_ff @(posedge clk) begin
    release_bank <= rsp_bank;
  end

  // bank and notice of each window position, kept in registers: a delivery brings in the seq four ahead,
  // and a commit that lands in the window writes straight through
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entering[i] = deliver && head_index == 2'(i);
      row_after[i] = (2'(i) < head_index || entering[i]) ? head_row_next : head_row;
      committed_here[i] = commit_valid && commit_index == 2'(i) && commit_row == row_after[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (committed_here[i]) begin
        window_bank[i] <= commit_bank;
      end else if (entering[i]) begin
        window_bank[i] <= order_bank[{head_row_next, 2'(i)}];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_notice <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (entering[i]) begin
          window_notice[i] <= notice[{head_row_next, 2'(i)}] | notice_set[{head_row_next, 2'(i)}];
        end else if (late_notice[i]) begin
          window_notice[i] <= 1'b1;
        end else if (pull_grant && pull_index == 2'(i)) begin
          window_notice[i] <= 1'b0;
        end
      end
    end
  end

  assign drain_clear = drain_remaining == 6'd0;
  assign rsp_hdr = ~rsp_inverted;

  // invariants
  assert property (@(posedge clk) rst || pending <= 6'd48);
  assert property (@(posedge clk) rst || !skid_valid || rsp_valid);
  assert property (@(posedge clk) rst || !direct || head_bank == capture_bank);
  assert property (@(posedge clk) rst || (buffer_write & buffer_valid) == 4'd0);
  assert property (@(posedge clk) rst || !pulled_write || (buffer_pulling[pulled_index] && !buffer_valid[pulled_index]));
  assert property (@(posedge clk) rst || (notice & notice_set) == 48'd0);
  assert property (@(posedge clk) rst || (late_notice & (window_notice | buffer_valid | buffer_pulling)) == 4'd0);
  for (genvar b = 0; b < 8; b++) begin : g_pulled_check
    assert property (@(posedge clk) rst || !held_taken[b] || held_seq[6*b +: 6] == window_seq[held_seq[6*b +: 2]]);
  end

  assert property (@(posedge clk) rst || head_pick == at_head);
  for (genvar b = 0; b < 8; b++) begin : g_match_check
    assert property (@(posedge clk) rst || at_head[b] == (push_valid[b] && push_seq[6*b +: 6] == {head_row, head_index}));
    assert property (@(posedge clk) rst || in_window[b] == (push_valid[b] && push_seq[6*b +: 6] == window_seq[push_seq[6*b +: 2]]));
  end

endmodule
