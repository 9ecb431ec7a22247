// ===========================================================================
// umq_loss_monitor.sv  Lost-cycle causes of the sustained run
// ===========================================================================

// Bound into umq_top for the loss measurement only; the sign-off bench never
// reads it. Each cycle of the measured window in which the intake issues no
// event is charged to one cause, so the causes add up to the lost cycles.
module umq_loss_monitor #(
  parameter int FIRST_EVENT = 1601,
  parameter int LAST_EVENT  = 11600
) (
  input logic clk
);

  // ------------------------------------------------------------------------
  // Causes
  // ------------------------------------------------------------------------

  typedef enum int {
    INTAKE_EMPTY,
    ORDER_FULL,
    UNREDUCED_LIMIT,
    INTAKE_OTHER,
    HEAD_VERDICT,
    HEAD_ANY_WALK,
    HEAD_SETTLE,
    HEAD_STAGE2,
    HEAD_RETRY,
    HEAD_LOCK_HOLD,
    HEAD_LOCK,
    HEAD_SLOT,
    HEAD_QUEUE,
    HEAD_CONTEXT,
    HEAD_CACHE,
    HEAD_THIRD,
    HEAD_PROMOTE,
    HEAD_REFRESH,
    HEAD_MASKED,
    HEAD_INSERT_WAIT,
    HEAD_OTHER,
    CREDITS_FLIGHT,
    CAUSES
  } cause_t;

  localparam int ORDER_BASE = CAUSES;
  localparam int ALL_CAUSES = 2 * CAUSES;

  string cause_name [CAUSES] = '{
    "intake register empty", "order queue full",
    "four any-source receives unreduced", "intake other",
    "verdict wait (any-source head, candidate held)",
    "previous any-source walk in flight",
    "root settling",
    "stages 1 and 2 held (root walk lock check)",
    "root walk retry behind a lock",
    "source lock of the held candidate",
    "source lock of another walk",
    "issue slot (pass issue or macro in use)",
    "pass queue room",
    "walk contexts",
    "cached reply waiting for older replies",
    "third any-source request, two offers out",
    "second offer waiting for promotion",
    "refresh walk of a promoted offer",
    "masked root or branch not ready",
    "insert wait behind two offers",
    "slice head other",
    "credits held by requests in flight"
  };

  // ------------------------------------------------------------------------
  // Head state of each slice
  // ------------------------------------------------------------------------

  int head_cause [8];
  logic [7:0] head_waiting;
  int in_queue [8];
  int in_reply [8];

`define SLICE_HEAD(K) \
  always_comb begin \
    head_waiting[K] = u_slice_``K.u_engine.head_valid & ~u_slice_``K.u_engine.head_advance \
                    & ~u_slice_``K.u_engine.issue_head; \
    head_cause[K] = HEAD_OTHER; \
    if (u_slice_``K.u_engine.root_walk_checking) \
      head_cause[K] = HEAD_STAGE2; \
    else if ((u_slice_``K.u_engine.issued_second != '0) | u_slice_``K.u_engine.pass_urgent \
             | (u_slice_``K.u_engine.search_state != 2'd0)) \
      head_cause[K] = HEAD_SLOT; \
    else if (u_slice_``K.u_engine.refresh_due) \
      head_cause[K] = HEAD_REFRESH; \
    else if (~u_slice_``K.u_engine.queue_room) \
      head_cause[K] = HEAD_QUEUE; \
    else if (u_slice_``K.u_engine.head_op == 3'd2) begin \
      if (u_slice_``K.u_engine.cache_valid & ~u_slice_``K.u_engine.hold_source_walk \
          & u_slice_``K.u_engine.replies_due) \
        head_cause[K] = HEAD_CACHE; \
      else if (u_slice_``K.u_engine.two_offer | u_slice_``K.u_engine.offer_pending) \
        head_cause[K] = HEAD_THIRD; \
      else if (u_slice_``K.u_engine.offer_decided | u_slice_``K.u_engine.second_valid \
               | u_slice_``K.u_engine.promote_due | u_slice_``K.u_engine.second_drop) \
        head_cause[K] = HEAD_PROMOTE; \
      else if (u_slice_``K.u_engine.hold_valid & ~u_slice_``K.u_engine.hold_ready) \
        head_cause[K] = HEAD_REFRESH; \
      else if (u_slice_``K.u_engine.hold_valid \
               & (u_slice_``K.u_engine.verdict_take | ~u_slice_``K.u_engine.hold_oldest)) \
        head_cause[K] = HEAD_VERDICT; \
      else if (~u_slice_``K.u_engine.hold_valid & u_slice_``K.u_engine.any_in_flight) \
        head_cause[K] = HEAD_ANY_WALK; \
      else if (~u_slice_``K.u_engine.root_settled) \
        head_cause[K] = HEAD_SETTLE; \
      else if (u_slice_``K.u_engine.hold_valid \
               & (~u_slice_``K.u_engine.root_shadow_ready | ~u_slice_``K.u_engine.branch_valid)) \
        head_cause[K] = HEAD_MASKED; \
      else if (u_slice_``K.u_engine.retry_wait & u_slice_``K.u_engine.retry_locked) \
        head_cause[K] = HEAD_RETRY; \
      else if (~u_slice_``K.u_engine.context_free_any) \
        head_cause[K] = HEAD_CONTEXT; \
    end else if (u_slice_``K.u_engine.head_op == 3'd4) begin \
      if (~u_slice_``K.u_engine.root_settled) \
        head_cause[K] = HEAD_SETTLE; \
      else if (u_slice_``K.u_engine.retry_wait & u_slice_``K.u_engine.retry_locked) \
        head_cause[K] = HEAD_RETRY; \
    end else if (u_slice_``K.u_engine.head_locked) begin \
      if ((u_slice_``K.u_engine.hold_valid \
           & (u_slice_``K.u_engine.hold_source == u_slice_``K.u_engine.head_source)) \
          | (u_slice_``K.u_engine.second_valid \
             & (u_slice_``K.u_engine.second_source == u_slice_``K.u_engine.head_source))) \
        head_cause[K] = HEAD_LOCK_HOLD; \
      else \
        head_cause[K] = HEAD_LOCK; \
    end else if (~u_slice_``K.u_engine.context_free_any) \
      head_cause[K] = HEAD_CONTEXT; \
    else if ((u_slice_``K.u_engine.head_op == 3'd0) & u_slice_``K.u_engine.insert_held) \
      head_cause[K] = HEAD_INSERT_WAIT; \
  end

  `SLICE_HEAD(0)
  `SLICE_HEAD(1)
  `SLICE_HEAD(2)
  `SLICE_HEAD(3)
  `SLICE_HEAD(4)
  `SLICE_HEAD(5)
  `SLICE_HEAD(6)
  `SLICE_HEAD(7)

  // ------------------------------------------------------------------------
  // Charge of one cycle
  // ------------------------------------------------------------------------

  // A slice without credit is charged to its own waiting head. When its head
  // is not waiting, the credit sits in the south reply queue behind the
  // result order (charged to what the result stage's head waits for), or in
  // requests in flight.
  function automatic int slice_charge(input int k);
    int j;
    if (head_waiting[k])
      return head_cause[k];
    if (!u_result.fire && u_result.order_ready) begin
      for (j = 0; j < 8; j++) begin
        if (((u_result.broadcast && !u_result.reply_ready[j])
             || (!u_result.broadcast && !u_result.local_head_type
                 && u_result.head_slice == 3'(j) && !u_result.reply_ready[j]))
            && head_waiting[j])
          return ORDER_BASE + head_cause[j];
      end
      return ORDER_BASE + CREDITS_FLIGHT;
    end
    return CREDITS_FLIGHT;
  endfunction

  int   first_event;
  int   last_event;
  int   accepted;
  bit   in_window;
  int   window_cycles;
  int   window_lost;
  int   charged [ALL_CAUSES];
  int   any_events;
  int   blocker;
  int   cause;
  int   head_wait [CAUSES];

  // Reply-to-verdict time in the slices, and the backlog when a broadcast fires
  int   reply_time [8][$];
  longint verdict_delay_sum;
  int   verdict_delay_count;
  int   verdict_delay_max;
  longint backlog_sum;
  int   backlog_count;
  int   cycle;

  // Event trace for the replays, written when +loss_trace names a file
  int     trace_file;
  longint trace_cycle;

  // Wait of each offer in its candidate queue for the last of the eight
  int     offer_time [8][$];
  longint offer_wait_sum;
  int     offer_wait_count;
  int     offer_wait_max;

  // The window may be moved to another case's events (+loss_first, +loss_last)
  initial begin
    first_event = FIRST_EVENT;
    last_event  = LAST_EVENT;
    void'($value$plusargs("loss_first=%d", first_event));
    void'($value$plusargs("loss_last=%d", last_event));
    accepted      = 0;
    in_window     = 0;
    window_cycles = 0;
    window_lost   = 0;
    any_events    = 0;
    foreach (charged[i]) charged[i] = 0;
    foreach (head_wait[i]) head_wait[i] = 0;
    verdict_delay_sum   = 0;
    verdict_delay_count = 0;
    verdict_delay_max   = 0;
    backlog_sum         = 0;
    backlog_count       = 0;
    offer_wait_sum      = 0;
    offer_wait_count    = 0;
    offer_wait_max      = 0;
    cycle               = 0;
  end

`define SLICE_VERDICT(K) \
  always @(posedge clk) begin \
    if (u_slice_``K.u_engine.verdict_push | u_slice_``K.u_engine.cache_reply) \
      reply_time[K].push_back(cycle); \
    if (u_slice_``K.u_engine.cmt_valid && reply_time[K].size() > 0) begin \
      int delay; \
      delay = cycle - reply_time[K].pop_front(); \
      if (in_window) begin \
        verdict_delay_sum += delay; \
        verdict_delay_count++; \
        if (delay > verdict_delay_max) verdict_delay_max = delay; \
      end \
    end \
  end

  `SLICE_VERDICT(0)
  `SLICE_VERDICT(1)
  `SLICE_VERDICT(2)
  `SLICE_VERDICT(3)
  `SLICE_VERDICT(4)
  `SLICE_VERDICT(5)
  `SLICE_VERDICT(6)
  `SLICE_VERDICT(7)

  always @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      if (u_verdict.reply_valid[k] && u_verdict.reply[k][79])
        offer_time[k].push_back(cycle);
    if (u_verdict.fire) begin
      for (int k = 0; k < 8; k++) begin
        int queued;
        queued = cycle - offer_time[k].pop_front();
        if (in_window) begin
          offer_wait_sum += queued;
          offer_wait_count++;
          if (queued > offer_wait_max) offer_wait_max = queued;
        end
      end
    end
    cycle++;
    if (in_window && u_result.fire && u_result.broadcast) begin
      backlog_sum += u_order_queue.count;
      backlog_count++;
    end
    if (u_intake.issue && !u_intake.issue_spill) begin
      accepted++;
      if (accepted == first_event) begin
        in_window = 1;
        if (trace_file != 0)
          $fwrite(trace_file, "W %0d start\n", trace_cycle);
      end
    end
    if (in_window) begin
      window_cycles++;
      if (u_intake.issue && u_intake.is_any)
        any_events++;
      for (int k = 0; k < 8; k++)
        if (head_waiting[k])
          head_wait[head_cause[k]]++;
      if (!u_intake.issue) begin
        window_lost++;
        if (!u_intake.in_valid)
          cause = INTAKE_EMPTY;
        else if (!u_intake.order_room)
          cause = ORDER_FULL;
        else if (u_intake.is_any ? !(&u_intake.has_credit) : !u_intake.has_credit[u_intake.target]) begin
          blocker = u_intake.target;
          if (u_intake.is_any) begin
            for (int k = 7; k >= 0; k--)
              if (!u_intake.has_credit[k])
                blocker = k;
          end
          cause = slice_charge(blocker);
        end else if (u_intake.is_any && u_intake.unreduced[2])
          cause = UNREDUCED_LIMIT;
        else
          cause = INTAKE_OTHER;
        charged[cause]++;
      end
      if (accepted == last_event && u_intake.issue && !u_intake.issue_spill) begin
        in_window = 0;
        if (trace_file != 0)
          $fwrite(trace_file, "W %0d end\n", trace_cycle);
        report();
      end
    end
  end

  task automatic report();
    real per_any;
    $display("LOSS window_cycles %0d events %0d lost %0d any_source %0d events_per_cycle %0.3f",
             window_cycles, last_event - first_event + 1, window_lost, any_events,
             real'(last_event - first_event + 1) / real'(window_cycles));
    for (int i = 0; i < ALL_CAUSES; i++) begin
      if (charged[i] != 0)
        $display("LOSS %-5s %-50s %6d  %6.2f per any-source",
                 (i >= ORDER_BASE) ? "order" : "own",
                 cause_name[i % CAUSES], charged[i], real'(charged[i]) / real'(any_events));
    end
    $display("LOSS verdict delay at the slices: mean %0.2f max %0d cycles over %0d verdicts",
             real'(verdict_delay_sum) / real'(verdict_delay_count), verdict_delay_max,
             verdict_delay_count);
    $display("LOSS order queue count when a broadcast fires: mean %0.2f over %0d",
             real'(backlog_sum) / real'(backlog_count), backlog_count);
    $display("LOSS offer wait in the candidate queue for the last offer: mean %0.2f max %0d cycles over %0d offers",
             real'(offer_wait_sum) / real'(offer_wait_count), offer_wait_max, offer_wait_count);
    for (int i = 0; i < CAUSES; i++) begin
      if (head_wait[i] != 0)
        $display("LOSS head  %-50s %6d  %6.2f per any-source, all slices",
                 cause_name[i], head_wait[i], real'(head_wait[i]) / real'(any_events));
    end
    report_slots();
  endtask

  // ------------------------------------------------------------------------
  // Issue slot, contexts and pass trace
  // ------------------------------------------------------------------------

  // Macro sets as bits: 0 SRC, 1 to 4 T1 to T4, 5 HDR. The first set is
  // what a pass reads in the first cycle of each macro's stage, the second
  // what it uses in the cycle after. Passes give the engine's own sets.
  localparam logic [5:0] SET_ALL    = 6'b111111;
  localparam logic [5:0] SET_HEADER = 6'b100000;
  localparam logic [5:0] SET_TRIE   = 6'b011111;

  int     slot_issue [8][8];
  int     slot_second [8];
  int     slot_refresh [8];
  int     slot_blocked_pass [8];
  int     slot_blocked_head [8];
  int     context_histogram [8][33];
  longint context_sum [8];
  int     context_max [8];

  initial begin
    string path;
    trace_file  = 0;
    trace_cycle = 0;
    if ($value$plusargs("loss_trace=%s", path))
      trace_file = $fopen(path, "w");
    foreach (slot_issue[k, i]) slot_issue[k][i] = 0;
    foreach (slot_second[k]) slot_second[k] = 0;
    foreach (slot_refresh[k]) slot_refresh[k] = 0;
    foreach (slot_blocked_pass[k]) slot_blocked_pass[k] = 0;
    foreach (slot_blocked_head[k]) slot_blocked_head[k] = 0;
    foreach (context_histogram[k, i]) context_histogram[k][i] = 0;
    foreach (context_sum[k]) context_sum[k] = 0;
    foreach (context_max[k]) context_max[k] = 0;
  end

  always @(posedge clk) trace_cycle <= trace_cycle + 1;

  // A head or pass that the issue logic would start but for the macros
  // that the last pass still uses, with the conditions of the engine's
  // issue block and its order (refresh, committed rewrite, head, queue).
`define SLICE_SLOT(K) \
  always @(posedge clk) begin \
    logic head_could; \
    logic held; \
    logic held_pass; \
    logic held_head; \
    logic [11:0] sets; \
    int used; \
    head_could = 1'b0; \
    if (u_slice_``K.u_engine.head_valid & ~u_slice_``K.u_engine.root_walk_checking & u_slice_``K.u_engine.queue_room & ~u_slice_``K.u_engine.cache_reply) begin \
      case (u_slice_``K.u_engine.head_op) \
        3'd0: \
          head_could = ~u_slice_``K.u_engine.head_locked & u_slice_``K.u_engine.context_free_any & ~u_slice_``K.u_engine.insert_held; \
        3'd1, 3'd3: \
          head_could = ~u_slice_``K.u_engine.head_locked & u_slice_``K.u_engine.context_free_any; \
        3'd2: \
          if (u_slice_``K.u_engine.head_any_tag) \
            head_could = u_slice_``K.u_engine.offer_ready \
                       | (u_slice_``K.u_engine.root_settled & u_slice_``K.u_engine.context_free_any \
                          & ~(u_slice_``K.u_engine.retry_wait & u_slice_``K.u_engine.retry_locked) \
                          & ~u_slice_``K.u_engine.hold_valid & ~u_slice_``K.u_engine.any_in_flight & ~u_slice_``K.u_engine.two_offer & ~u_slice_``K.u_engine.offer_decided \
                          & ~u_slice_``K.u_engine.second_valid & ~u_slice_``K.u_engine.promote_due \
                          & (u_slice_``K.u_engine.root_oldest_valid | (u_slice_``K.u_engine.insert_count == '0))); \
          else \
            head_could = (u_slice_``K.u_engine.search_state == 2'd0) & ~|u_slice_``K.u_engine.context_used \
                       & u_slice_``K.u_engine.root_settled & u_slice_``K.u_engine.pipeline_empty; \
        3'd4: \
          head_could = u_slice_``K.u_engine.root_settled & u_slice_``K.u_engine.context_free_any \
                     & ~(u_slice_``K.u_engine.retry_wait & u_slice_``K.u_engine.retry_locked) \
                     & (u_slice_``K.u_engine.root_oldest_valid | (u_slice_``K.u_engine.insert_count == '0)); \
        default: head_could = 1'b1; \
      endcase \
    end \
    held      = (u_slice_``K.u_engine.issued_second != '0); \
    held_pass = held & ((u_slice_``K.u_engine.search_state == 2'd1) \
                        | ((u_slice_``K.u_engine.search_state == 2'd2) & ~u_slice_``K.u_engine.probes_in_flight) \
                        | (u_slice_``K.u_engine.refresh_due & ~u_slice_``K.u_engine.pass_urgent) \
                        | (u_slice_``K.u_engine.pass_urgent & u_slice_``K.u_engine.pass_blocked)); \
    held_head = held & ~held_pass & ~u_slice_``K.u_engine.pass_urgent & head_could; \
    held_pass = held_pass | (held & ~held_head & ~u_slice_``K.u_engine.pass_urgent & u_slice_``K.u_engine.pass_any & u_slice_``K.u_engine.pass_blocked); \
    used = $countones(u_slice_``K.u_engine.context_used); \
    if (in_window) begin \
      if (u_slice_``K.u_engine.issue.valid) \
        slot_issue[K][u_slice_``K.u_engine.issue.pass]++; \
      if (u_slice_``K.u_engine.issue.valid & u_slice_``K.u_engine.issue.offer) \
        slot_second[K]++; \
      if (u_slice_``K.u_engine.issue.valid & u_slice_``K.u_engine.issue.refresh) \
        slot_refresh[K]++; \
      if (held_pass) \
        slot_blocked_pass[K]++; \
      else if (held_head) \
        slot_blocked_head[K]++; \
      context_histogram[K][used]++; \
      context_sum[K] += used; \
      if (used > context_max[K]) context_max[K] = used; \
    end \
    if (trace_file != 0) begin \
      if (u_slice_``K.u_intake.push) \
        $fwrite(trace_file, "A %0d %0d %0d %0d %0d\n", trace_cycle, K, \
                u_slice_``K.u_intake.push_data[95:93], u_slice_``K.u_intake.push_data[92], \
                u_slice_``K.u_intake.push_data[91:80]); \
      if (u_slice_``K.u_engine.issue.valid) begin \
        if (u_slice_``K.u_engine.issue.pass == 3'd2) \
          sets = {6'd0, SET_TRIE}; \
        else if (u_slice_``K.u_engine.issue.pass != 3'd1) \
          sets = {u_slice_``K.u_engine.pass_second_use, u_slice_``K.u_engine.pass_first_use}; \
        else if (u_slice_``K.u_engine.issue.op == 3'd6) \
          sets = '0; \
        else \
          sets = {SET_HEADER, SET_ALL}; \
        $fwrite(trace_file, "I %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", trace_cycle, K, \
                u_slice_``K.u_engine.issue.pass, u_slice_``K.u_engine.issue.op, u_slice_``K.u_engine.issue.context_index, u_slice_``K.u_engine.issue.source, \
                u_slice_``K.u_engine.issue_head, sets[5:0], sets[11:6], \
                ((u_slice_``K.u_engine.issue.pass == 3'd3) & u_slice_``K.u_engine.issue.desc.changes[0]) \
                | ((u_slice_``K.u_engine.issue.pass == 3'd4) & (u_slice_``K.u_engine.issue.desc.new_from == 3'd1)), \
                u_slice_``K.u_engine.issue.last, u_slice_``K.u_engine.issue.desc.new_from, \
                u_slice_``K.u_engine.issue.desc.chain, u_slice_``K.u_engine.pass_urgent, u_slice_``K.u_engine.issue.offer); \
        if ((u_slice_``K.u_engine.issue.pass == 3'd1) & (u_slice_``K.u_engine.issue.op == 3'd0)) \
          $fwrite(trace_file, "N %0d %0d %0d %0d %0d\n", trace_cycle, K, \
                  u_slice_``K.u_engine.header_first, u_slice_``K.u_engine.header_any, &u_slice_``K.u_engine.level_any); \
      end \
      if (u_slice_``K.u_engine.head_advance) \
        $fwrite(trace_file, "D %0d %0d\n", trace_cycle, K); \
      if (u_slice_``K.u_engine.cache_reply) \
        $fwrite(trace_file, "C %0d %0d %0d\n", trace_cycle, K, u_slice_``K.u_engine.context_free); \
      if (u_slice_``K.u_engine.s[2].valid & u_slice_``K.u_engine.abort) \
        $fwrite(trace_file, "X %0d %0d %0d\n", trace_cycle, K, u_slice_``K.u_engine.s[2].context_index); \
      if (u_slice_``K.u_engine.reply_load | u_slice_``K.u_engine.cache_reply) \
        $fwrite(trace_file, "R %0d %0d %0d %0d %0d %0d\n", trace_cycle, K, \
                u_slice_``K.u_engine.reply_load ? u_slice_``K.u_engine.reply_kind : 3'd2, \
                u_slice_``K.u_engine.walk_hold | u_slice_``K.u_engine.cache_reply, \
                u_slice_``K.u_engine.reply_load ? u_slice_``K.u_engine.s[7].any_source : 1'b1, \
                u_slice_``K.u_engine.cache_reply); \
      if (u_slice_``K.u_engine.write_context) \
        $fwrite(trace_file, "H %0d %0d %0d %0d %0d %0d\n", trace_cycle, K, \
                u_slice_``K.u_engine.s[10].context_index, u_slice_``K.u_engine.s[10].hold, \
                u_slice_``K.u_engine.written.head, u_slice_``K.u_engine.written.mode); \
      if (u_slice_``K.u_engine.verdict_take) \
        $fwrite(trace_file, "V %0d %0d %0d %0d\n", trace_cycle, K, \
                u_slice_``K.u_engine.verdict_head_candidate, u_slice_``K.u_engine.verdict_head_commit); \
      if (u_slice_``K.u_engine.verdict_take & u_slice_``K.u_engine.verdict_head_candidate & u_slice_``K.u_engine.two_offer & ~u_slice_``K.u_engine.verdict_head_commit) \
        $fwrite(trace_file, "K %0d %0d %0d\n", trace_cycle, K, u_slice_``K.u_engine.hold_context); \
      if (u_slice_``K.u_engine.cmt_valid) \
        $fwrite(trace_file, "M %0d %0d %0d\n", trace_cycle, K, u_slice_``K.u_engine.cmt_commit); \
      if (u_slice_``K.u_engine.root_write) \
        $fwrite(trace_file, "S %0d %0d %0d\n", trace_cycle, K, u_slice_``K.u_engine.root_silent); \
      if (u_verdict.reply_valid[K] & u_verdict.reply[K][79]) \
        $fwrite(trace_file, "O %0d %0d %0d %0d\n", trace_cycle, K, \
                u_verdict.reply[K][78:76] == 3'd2, u_verdict.reply[K][23:0]); \
      if (u_verdict.cmt_valid[K]) \
        $fwrite(trace_file, "T %0d %0d %0d\n", trace_cycle, K, u_verdict.cmt_commit[K]); \
    end \
  end

  `SLICE_SLOT(0)
  `SLICE_SLOT(1)
  `SLICE_SLOT(2)
  `SLICE_SLOT(3)
  `SLICE_SLOT(4)
  `SLICE_SLOT(5)
  `SLICE_SLOT(6)
  `SLICE_SLOT(7)

  always @(posedge clk) begin
    if (trace_file != 0) begin
      if (u_verdict.fire)
        $fwrite(trace_file, "F %0d\n", trace_cycle);
      if (u_intake.issue | u_intake.issue_spill)
        $fwrite(trace_file, "E %0d %0d %0d %0d %0d\n", trace_cycle, u_intake.target,
                u_intake.is_insert, u_intake.is_any, u_intake.issue_spill);
      for (int k = 0; k < 8; k++)
        if (u_verdict.reply_valid[k])
          $fwrite(trace_file, "U %0d %0d\n", trace_cycle, k);
      if (u_result.order_pop)
        $fwrite(trace_file, "G %0d %0d\n", trace_cycle, u_result.reply_pop);
    end
  end

  final begin
    if (trace_file != 0)
      $fclose(trace_file);
  end

  task automatic report_slots();
    string pass_name [8] = '{"none", "walk", "probe", "rewrite", "insert", "fix", "six", "seven"};
    for (int k = 0; k <= 8; k++) begin
      int    total [8];
      int    blocked_pass;
      int    blocked_head;
      int    second;
      int    refresh;
      real   cycles;
      string line;
      foreach (total[i]) total[i] = 0;
      blocked_pass = 0;
      blocked_head = 0;
      second       = 0;
      refresh      = 0;
      for (int j = 0; j < 8; j++) begin
        if (k == 8 || j == k) begin
          for (int i = 0; i < 8; i++) total[i] += slot_issue[j][i];
          blocked_pass += slot_blocked_pass[j];
          blocked_head += slot_blocked_head[j];
          second       += slot_second[j];
          refresh      += slot_refresh[j];
        end
      end
      cycles = real'(window_cycles) * ((k == 8) ? 8.0 : 1.0);
      line = $sformatf("LOSS slot %-5s issue %0.3f", (k == 8) ? "all" : $sformatf("%0d", k),
                       real'(total[1] + total[2] + total[3] + total[4] + total[5]) / cycles);
      for (int i = 1; i <= 5; i++)
        line = {line, $sformatf(" %s %0.3f", pass_name[i], real'(total[i]) / cycles)};
      line = {line, $sformatf(" (second offer %0.3f refresh %0.3f)", real'(second) / cycles,
                              real'(refresh) / cycles)};
      line = {line, $sformatf(" blocked by the issue rule %0.3f (pass %0.3f head %0.3f) of cycles",
                              real'(blocked_pass + blocked_head) / cycles,
                              real'(blocked_pass) / cycles, real'(blocked_head) / cycles)};
      $display("%s", line);
    end
    for (int k = 0; k <= 8; k++) begin
      longint sum;
      int     most;
      int     histogram [33];
      string  line;
      sum  = 0;
      most = 0;
      foreach (histogram[i]) histogram[i] = 0;
      for (int j = 0; j < 8; j++) begin
        if (k == 8 || j == k) begin
          sum += context_sum[j];
          if (context_max[j] > most) most = context_max[j];
          for (int i = 0; i < 33; i++) histogram[i] += context_histogram[j][i];
        end
      end
      line = $sformatf("LOSS contexts %-5s mean %0.2f max %0d histogram", (k == 8) ? "all" : $sformatf("%0d", k),
                       real'(sum) / (real'(window_cycles) * ((k == 8) ? 8.0 : 1.0)), most);
      for (int i = 0; i <= most; i++)
        line = {line, $sformatf(" %0d", histogram[i])};
      $display("%s", line);
    end
  endtask

endmodule

bind umq_top umq_loss_monitor u_loss_monitor (.clk(clk));
