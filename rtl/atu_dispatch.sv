module atu_dispatch (
  input  logic          clk,
  input  logic          rst,
  input  logic [31:0]   offer_target,
  input  logic [23:0]   offer_seq,
  input  logic [383:0]  offer_hdr,
  output logic [3:0]    offer_taken,
  output logic [7:0]    bank_open,
  output logic [7:0]    bank_crowded,
  output logic [7:0]    bank_req_valid,
  output logic [15:0]   bank_req_source,
  output logic [47:0]   bank_req_seq,
  output logic [39:0]   bank_req_slot,
  output logic [63:0]   bank_req_ctx,
  output logic [287:0]  bank_req_page,
  output logic [95:0]   bank_req_offset,
  output logic [31:0]   bank_req_op,
  output logic [127:0]  bank_req_len,
  output logic [159:0]  bank_req_tag,
  input  logic [7:0]    bank_req_credit
);

  logic [7:0][2:0]  credit;
  // Bank_closed holds credit_ok inverted for the four ingress units, so that neither register drives both
  // loads. Synthesis merges equal registers, and an inverted copy is not equal.
  logic [7:0]   credit_ok;
  logic [7:0]   bank_closed;
  logic [7:0]   granted;
  logic [127:0] beats;
  logic [31:0][4:0] slot;
  logic [3:0]   request [8];
  logic [3:0]   grant [8];
  logic [1:0]   winner [8];
  logic [3:0]   offered [8];
  logic [101:0] payload [4];
  logic [101:0] chosen [8];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      payload[s] = {offer_seq[6*s +: 6], offer_hdr[96*s +: 96]};
    end
  end

  // each bank takes one of the four offers, from the stream it served longest ago
  always_comb begin
    offer_taken = '0;
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 4; s++) begin
        request[b][s] = offered[b][s] && credit_ok[b];
      end
      for (int s = 0; s < 4; s++) begin
        grant[b][s] = request[b][s] && (request[b] & beats[16*b + 4*s +: 4]) == 4'd0;
      end
      winner[b] = {grant[b][2] | grant[b][3], grant[b][1] | grant[b][3]};
      offer_taken = offer_taken | grant[b];
    end
  end

  // a bank with two offers will see the refused one again in the next cycle
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 4; s++) begin
        offered[b][s] = offer_target[8*s+b];
      end
      bank_crowded[b] = (offered[b] & (offered[b] - 4'd1)) != 4'd0;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      chosen[b] = '0;
      for (int s = 0; s < 4; s++) begin
        chosen[b] = chosen[b] | (payload[s] & {102{grant[b][s]}});
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      granted[b] = |grant[b];
    end
  end

  // Every bank's request is registered in the spine before it crosses to the bank. The arbitration and
  // the wire to a far bank do not fit one cycle together, and the hit latency has one cycle to spare.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_req_valid <= '0;
    end else begin
      bank_req_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      bank_req_source[2*b +: 2] <= winner[b];
      bank_req_slot[5*b +: 5] <= slot[4*b + winner[b]];
      bank_req_seq[6*b +: 6] <= chosen[b][101:96];
      bank_req_len[16*b +: 16] <= chosen[b][95:80];
      bank_req_op[4*b +: 4] <= chosen[b][79:76];
      bank_req_tag[20*b +: 20] <= chosen[b][75:56];
      bank_req_ctx[8*b +: 8] <= chosen[b][55:48];
      bank_req_page[36*b +: 36] <= chosen[b][47:12];
      bank_req_offset[12*b +: 12] <= chosen[b][11:0];
    end
  end

  // Credits, four per bank, and a returned credit is usable from the next cycle. A grant reaches the bank's
  // input one cycle later through the request register, so a credit takes four cycles to come back, and
  // four credits still let a bank take a request in every cycle.
  // beats[16*b + 4*s + t]: stream t wins bank b over stream s, and a winner drops below every other stream.
  // A stream's headers reach a bank in arrival order, so slots are counted here per bank and source.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst) begin
        credit[b] <= 3'd4;
        credit_ok[b] <= 1'b1;
        bank_closed[b] <= 1'b0;
        for (int s = 0; s < 4; s++) begin
          slot[4*b + s] <= '0;
          for (int t = 0; t < 4; t++) begin
            beats[16*b + 4*s + t] <= t < s;
          end
        end
      end else begin
        if (granted[b] && !bank_req_credit[b]) begin
          credit[b] <= credit[b] - 3'd1;
        end else if (!granted[b] && bank_req_credit[b]) begin
          credit[b] <= credit[b] + 3'd1;
        end
        credit_ok[b] <= bank_req_credit[b] || credit[b] > 3'd1 || (credit[b] == 3'd1 && !granted[b]);
        bank_closed[b] <= !bank_req_credit[b] && credit[b] <= 3'd1 && (credit[b] != 3'd1 || granted[b]);
        for (int s = 0; s < 4; s++) begin
          if (grant[b][s]) begin
            slot[4*b + s] <= slot[4*b + s] + 5'd1;
          end
          for (int t = 0; t < 4; t++) begin
            if (grant[b][s] && t != s) begin
              beats[16*b + 4*s + t] <= 1'b1;
              beats[16*b + 4*t + s] <= 1'b0;
            end
          end
        end
      end
    end
  end

  assign bank_open = ~bank_closed;

  // invariants
  for (genvar b = 0; b < 8; b++) begin : g_credit_check
    assert property (@(posedge clk) rst || credit[b] <= 3'd4);
    assert property (@(posedge clk) rst || $onehot0(grant[b]));
    assert property (@(posedge clk) rst || bank_open[b] == credit_ok[b]);
  end

endmodule
