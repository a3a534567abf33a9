module atu_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rsp_clear,
  input  logic [3:0]   commit_valid,
  input  logic [11:0]  commit_bank,
  output logic [3:0]   release_valid,
  output logic [11:0]  release_bank,
  output logic [3:0]   pull_stop,
  output logic [11:0]  backlog,
  input  logic [7:0]   cpl_valid,
  input  logic [15:0]  cpl_source,
  input  logic [47:0]  cpl_seq,
  input  logic [511:0] cpl_data,
  output logic [7:0]   pull_valid,
  output logic [15:0]  pull_source,
  output logic [47:0]  pull_seq,
  output logic [39:0]  pull_slot,
  input  logic [7:0]   pulled_valid,
  input  logic [15:0]  pulled_source,
  input  logic [47:0]  pulled_seq,
  input  logic [511:0] pulled_data,
  output logic [3:0]   rsp_valid,
  input  logic [3:0]   rsp_ready,
  output logic [255:0] rsp_hdr,
  input  logic         drain_start,
  output logic         drain_done
);

  logic [47:0]  push_seq;
  logic [511:0] push_data;
  logic [7:0]   held_valid;
  logic [15:0]  held_source;
  logic [47:0]  held_seq;
  logic [511:0] held_data;
  logic [7:0]   held_clk;
  logic [383:0] push_decode;
  logic [7:0]   pull_busy;
  logic [127:0] beats;
  logic [3:0]   bank_request [8];
  logic [7:0]   source_cpl [4];
  logic [7:0]   source_held [4];
  logic [7:0]   source_taken [4];
  logic [7:0]   taken;
  logic [3:0]   pull_request;
  logic [2:0]   request_bank [4];
  logic [5:0]   request_seq [4];
  logic [4:0]   request_slot [4];
  logic [3:0]   pull_grant;
  logic [3:0]   bank_grant [8];
  logic [1:0]   winner [8];
  logic [3:0]   drain_clear;
  logic         drain_active;
  logic [1:0]   drain_wait;

  // merge input registers; each source registers its own valid bits
  always_ff @(posedge clk) begin
    push_seq <= cpl_seq;
    push_data <= cpl_data;
  end

  // a pulled response waits here until its source takes it, so each bank has one pull at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
    end else begin
      held_valid <= pulled_valid | (held_valid & ~taken);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_held
    logic [1:0]  stored_source;
    logic [5:0]  stored_seq;
    logic [63:0] stored_word;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (pulled_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (held_clk[b])
    );

    always_ff @(posedge held_clk[b]) begin
      stored_source <= pulled_source[2*b +: 2];
      stored_seq <= pulled_seq[6*b +: 6];
      stored_word <= pulled_data[64*b +: 64];
    end

    assign held_source[2*b +: 2] = stored_source;
    assign held_seq[6*b +: 6] = stored_seq;
    assign held_data[64*b +: 64] = stored_word;
  end

  // seq of each push, decoded once for the notices of all sources
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int e = 0; e < 48; e++) begin
        push_decode[48*b+e] = push_seq[6*b +: 6] == 6'(e);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 8; b++) begin
        source_cpl[s][b] = cpl_valid[b] && cpl_source[2*b +: 2] == 2'(s);
        source_held[s][b] = held_valid[b] && held_source[2*b +: 2] == 2'(s);
      end
    end
    taken = source_taken[0] | source_taken[1] | source_taken[2] | source_taken[3];
  end

  for (genvar s = 0; s < 4; s++) begin : g_source
    atu_merge_source u_source (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .rsp_clear      (rsp_clear),
      .commit_valid   (commit_valid[s]),
      .commit_bank    (commit_bank[3*s +: 3]),
      .cpl_valid      (source_cpl[s]),
      .cpl_seq        (cpl_seq),
      .push_seq       (push_seq),
      .push_word      (push_data),
      .push_decode    (push_decode),
      .held_valid     (source_held[s]),
      .held_seq       (held_seq),
      .held_word      (held_data),
      .held_taken     (source_taken[s]),
      .pull_request   (pull_request[s]),
      .pull_bank      (request_bank[s]),
      .pull_seq       (request_seq[s]),
      .pull_slot      (request_slot[s]),
      .pull_grant     (pull_grant[s]),
      .rsp_valid      (rsp_valid[s]),
      .rsp_ready      (rsp_ready[s]),
      .rsp_hdr        (rsp_hdr[64*s +: 64]),
      .release_valid  (release_valid[s]),
      .release_bank   (release_bank[3*s +: 3]),
      .pull_stop      (pull_stop[s]),
      .backlog        (backlog[3*s +: 3]),
      .drain_snapshot (drain_wait[1]),
      .drain_clear    (drain_clear[s])
    );
  end

  // pull port of each bank: the source served longest ago goes first
  always_comb begin
    pull_grant = '0;
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 4; s++) begin
        bank_request[b][s] = pull_request[s] && request_bank[s] == 3'(b) && !pull_busy[b];
      end
      for (int s = 0; s < 4; s++) begin
        bank_grant[b][s] = bank_request[b][s] && (bank_request[b] & beats[16*b + 4*s +: 4]) == 4'd0;
      end
      winner[b] = {bank_grant[b][2] | bank_grant[b][3], bank_grant[b][1] | bank_grant[b][3]};
      pull_grant = pull_grant | bank_grant[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pull_valid <= '0;
      pull_busy <= '0;
      for (int b = 0; b < 8; b++) begin
        for (int s = 0; s < 4; s++) begin
          for (int t = 0; t < 4; t++) begin
            beats[16*b + 4*s + t] <= t < s;
          end
        end
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        pull_valid[b] <= |bank_grant[b];
        pull_busy[b] <= (|bank_grant[b]) | (pull_busy[b] & ~taken[b]);
        for (int s = 0; s < 4; s++) begin
          for (int t = 0; t < 4; t++) begin
            if (bank_grant[b][s] && t != s) begin
              beats[16*b + 4*s + t] <= 1'b1;
              beats[16*b + 4*t + s] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      pull_source[2*b +: 2] <= winner[b];
      pull_seq[6*b +: 6] <= request_seq[winner[b]];
      pull_slot[5*b +: 5] <= request_slot[winner[b]];
    end
  end

  // Drain: the snapshot is taken once requests accepted with the packet have been committed. The end is
  // a pulse rather than a level, so the configuration unit never takes the idle level from before the
  // start for the end of this drain.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_wait <= '0;
      drain_done <= 1'b0;
    end else begin
      drain_wait <= {drain_wait[0], drain_start};
      drain_done <= drain_active && !drain_start && drain_wait == 2'b00 && (&drain_clear);
      if (drain_start) begin
        drain_active <= 1'b1;
      end else if (drain_wait == 2'b00 && (&drain_clear)) begin
        drain_active <= 1'b0;
      end
    end
  end

  // invariants
  for (genvar b = 0; b < 8; b++) begin : g_pull_check
    assert property (@(posedge clk) rst || !pulled_valid[b] || (pull_busy[b] && !held_valid[b]));
  end

endmodule
