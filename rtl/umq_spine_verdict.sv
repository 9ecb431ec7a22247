// ===========================================================================
// umq_spine_verdict.sv  Candidate queues, early reduction and verdicts
// ===========================================================================

module umq_spine_verdict (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Replies as they enter the reply queues
  input  logic [7:0]       reply_valid,
  input  logic [7:0][80:0] reply,

  // Result stage
  input  logic             verdict_pop,
  output logic             verdict_found,
  output logic [7:0]       verdict_winner,
  output logic [7:0]       verdict_from_reply,

  // Intake
  output logic             reduced,

  // Verdicts, CMT south register
  output logic [7:0]       cmt_valid,
  output logic [7:0]       cmt_commit
);

  // --------------------------------------------------------------------------
  // Candidate queues
  // --------------------------------------------------------------------------

  // One entry per any-source reply: offer (kind 2), second and stamp. The
  // intake's limit on unreduced receives keeps four entries from
  // overflowing.
  logic [7:0]       candidate_ready;
  logic [7:0][25:0] candidate_head;
  logic             fire;

  for (genvar k = 0; k < 8; k++) begin : g_candidate_queue
    umq_spine_fifo #(
      .DEPTH (4),
      .WIDTH (26)
    ) u_candidate_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (reply_valid[k] & reply[k][79]),
      .push_data ({reply[k][78:76] == 3'd2, reply[k][80], reply[k][23:0]}),
      .pop       (fire),
      .head      (candidate_head[k]),
      .not_empty (candidate_ready[k]),
      .count     ()
    );
  end

  // --------------------------------------------------------------------------
  // Reduction
  // --------------------------------------------------------------------------

  // The heads belong to the oldest unreduced receive. Only offers present
  // take part, so an offer still on its way can neither win nor beat. A
  // reply with two offers stands for B if the slice won the last reduced
  // receive, and for its previous offer, A, otherwise.
  logic [7:0]       offer;
  logic [7:0]       from_reply;
  logic [7:0]       candidate;
  logic [7:0][23:0] candidate_stamp;
  logic [7:0]       winner;
  logic [7:0]       beaten;
  logic             found;

  logic [7:0]       previous_valid;
  logic [7:0][23:0] previous_stamp;
  logic [7:0]       won;

  for (genvar k = 0; k < 8; k++) begin : g_offer
    assign from_reply[k]      = ~candidate_head[k][24] | won[k];
    assign offer[k]           = from_reply[k] ? candidate_head[k][25] : previous_valid[k];
    assign candidate[k]       = candidate_ready[k] & offer[k];
    assign candidate_stamp[k] = from_reply[k] ? candidate_head[k][23:0] : previous_stamp[k];
  end

  umq_spine_reduce u_reduce (
    .candidate (candidate),
    .stamp     (candidate_stamp),
    .winner    (winner),
    .beaten    (beaten),
    .found     (found)
  );

  assign fire    = &candidate_ready;
  assign reduced = fire;

  // --------------------------------------------------------------------------
  // Verdicts
  // --------------------------------------------------------------------------

  // A slice whose offer is no candidate, or is beaten by one already
  // present, is cancelled at once. The rest get their verdict when the
  // reduction fires.
  logic [7:0] verdict_sent;
  logic [7:0] early_cancel;
  logic [7:0] verdict_next;

  assign early_cancel = {8{~fire}} & candidate_ready & ~verdict_sent & (~offer | beaten);
  assign verdict_next = fire ? ~verdict_sent : early_cancel;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmt_valid      <= '0;
      verdict_sent   <= '0;
      previous_valid <= '0;
      previous_stamp <= '0;
      won            <= '0;
    end else begin
      if (fire) begin
        previous_valid <= offer;
        previous_stamp <= candidate_stamp;
        won            <= winner;
      end
      cmt_valid <= verdict_next;
      if (fire) begin
        verdict_sent <= '0;
      end else begin
        verdict_sent <= verdict_sent | early_cancel;
      end
    end
  end

  umq_spine_bank #(
    .WIDTH (8)
  ) u_cmt_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (|verdict_next),
    .d       (winner & {8{fire}}),
    .q       (cmt_commit)
  );

  // --------------------------------------------------------------------------
  // Verdict queue
  // --------------------------------------------------------------------------

  // Found and winner of every reduced receive whose result is not yet
  // built. Credits keep at most sixteen broadcasts outstanding.
  logic [2:0] winner_index;
  logic       queue_ready;
  logic [11:0] queue_head;
  logic       bypass;
  logic [7:0] queue_winner;

  always_comb begin
    winner_index = '0;
    for (int k = 0; k < 8; k++) begin
      winner_index = winner_index | (3'(k) & {3{winner[k]}});
    end
  end

  // With the queue empty the result stage takes the reduction as it fires,
  // so an uncontended receive spends no cycle in the queue.
  assign bypass = verdict_pop & ~queue_ready;

  umq_spine_fifo #(
    .DEPTH (16),
    .WIDTH (12)
  ) u_verdict_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (fire & ~bypass),
    .push_data ({from_reply, found, winner_index}),
    .pop       (verdict_pop & queue_ready),
    .head      (queue_head),
    .not_empty (queue_ready),
    .count     ()
  );

  always_comb begin
    queue_winner = '0;
    queue_winner[queue_head[2:0]] = 1'b1;
  end

  assign verdict_found      = queue_ready ? queue_head[3] : found;
  assign verdict_winner     = queue_ready ? queue_winner : winner;
  assign verdict_from_reply = queue_ready ? queue_head[11:4] : from_reply;

endmodule
