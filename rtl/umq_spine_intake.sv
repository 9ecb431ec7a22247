// ===========================================================================
// umq_spine_intake.sv  Event intake, stamp, steering, credits and ageing
// ===========================================================================

module umq_spine_intake (
  input  logic             clk,
  input  logic             rst,
  input  logic             reset_now,
  input  logic             core_open,
  input  logic             scan_en,

  // Event port
  input  logic             ev_valid,
  output logic             ev_ready,
  input  logic [71:0]      ev_data,

  // Slice status, before the STS south register
  input  logic [7:0][33:0] status_in,
  output logic             awake,
  output logic [7:0][8:0]  occupancy,

  // Request bus, south register
  output logic [7:0]       req_valid,
  output logic [95:0]      req_data,
  output logic [7:0]       req_wake,

  // Order and local queues
  output logic             order_push,
  output logic [4:0]       order_entry,
  input  logic [6:0]       order_count,
  output logic             local_push,
  output logic [51:0]      local_data,
  input  logic             local_pop,

  // From the result stage and the reduction
  input  logic [7:0]       credit_return,
  input  logic [7:0]       spill_done,
  input  logic             reduced,

  // Count load
  input  logic             load_request,
  input  logic [23:0]      load_value,
  output logic             load_ack,

  // Counters
  output logic [23:0]      arrival,
  output logic [1:0]       event_op,
  output logic             event_issued
);

  // Order queue entry types
  localparam logic [1:0] TYPE_SINGLE    = 2'd0;
  localparam logic [1:0] TYPE_BROADCAST = 2'd1;
  localparam logic [1:0] TYPE_SPILL     = 2'd2;
  localparam logic [1:0] TYPE_LOCAL     = 2'd3;

  // --------------------------------------------------------------------------
  // Input and skid registers
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [71:0] in_data;
  logic        skid_valid;
  logic [71:0] skid_data;
  logic        ready_reg;
  logic        issue;
  logic        take;
  logic        in_free;
  logic        in_load;
  logic        skid_load;
  logic        in_valid_next;
  logic        skid_valid_next;
  logic [71:0] in_data_next;
  logic [71:0] in_view_next;

  assign ev_ready        = ready_reg & ~reset_now;
  assign take            = ev_valid & ev_ready;
  assign in_free         = ~in_valid | issue;
  assign in_load         = in_free & (skid_valid | take);
  assign skid_load       = take & ~in_free;
  assign in_data_next    = skid_valid ? skid_data : ev_data;
  assign in_valid_next   = in_load | (in_valid & ~issue);
  assign skid_valid_next = skid_valid ? ~in_free : skid_load;
  assign in_view_next    = in_load ? in_data_next : in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid   <= 1'b0;
      skid_valid <= 1'b0;
      ready_reg  <= 1'b0;
    end else begin
      in_valid   <= in_valid_next;
      skid_valid <= skid_valid_next;
      ready_reg  <= ~skid_valid_next & core_open;
    end
  end

  umq_spine_bank #(
    .WIDTH (72)
  ) u_in_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (in_load),
    .d       (in_data_next),
    .q       (in_data)
  );

  umq_spine_bank #(
    .WIDTH (72)
  ) u_skid_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (skid_load),
    .d       (ev_data),
    .q       (skid_data)
  );

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [1:0]  op;
  logic        any_src;
  logic        any_tag;
  logic [2:0]  target;
  logic [7:0]  target_onehot;
  logic        flagged;
  logic        is_error;
  logic        is_insert;
  logic        is_receive;
  logic        is_any;
  logic        is_cancel;

  assign op         = in_data[71:70];
  assign any_src    = in_data[69];
  assign any_tag    = in_data[68];
  assign target     = in_data[58:56];
  assign flagged    = any_src | any_tag;
  assign is_error   = (op == 2'd3) | ((op == 2'd0) & flagged) | ((op == 2'd2) & flagged);
  assign is_insert  = (op == 2'd0) & ~flagged;
  assign is_receive = (op == 2'd1) & ~any_src;
  assign is_any     = (op == 2'd1) & any_src;
  assign is_cancel  = (op == 2'd2) & ~flagged;

  always_comb begin
    target_onehot = '0;
    target_onehot[target] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // STS south register and aged flags
  // --------------------------------------------------------------------------

  logic [7:0][33:0] status;
  logic [7:0]       sts_valid;
  logic [7:0][23:0] sts_stamp;
  logic [23:0]      count;
  logic             count_advanced;
  logic [7:0]       aged_current;
  logic [7:0]       aged_following;
  logic [7:0]       flag_current;
  logic [7:0]       flag_following;
  logic [7:0]       aged;
  logic [23:0]      age [8];

  umq_spine_bank #(
    .WIDTH (8 * 34)
  ) u_status_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (awake),
    .d       (status_in),
    .q       (status)
  );

  for (genvar k = 0; k < 8; k++) begin : g_status
    assign sts_valid[k] = status[k][33];
    assign sts_stamp[k] = status[k][32:9];
    assign occupancy[k] = status[k][8:0];
    assign age[k]       = count - sts_stamp[k];

    // Against the count, and against the count + 1 without a second subtraction
    assign aged_current[k]   = sts_valid[k] & age[k][23];
    assign aged_following[k] = sts_valid[k] & (age[k][23] ^ (&age[k][22:0]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_current   <= '0;
      flag_following <= '0;
    end else begin
      flag_current   <= aged_current;
      flag_following <= aged_following;
    end
  end

  assign aged = count_advanced ? flag_following : flag_current;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic [7:0][4:0] credit;
  logic [7:0]      has_credit;
  logic [1:0]      local_credit;
  logic [7:0]      spill_out;
  logic [2:0]      unreduced;
  logic [1:0]      settle;
  logic            order_room;
  logic            load_wait;
  logic            any_aged;
  logic [7:0]      spill_ok;
  logic [7:0]      spill_onehot;
  logic [2:0]      spill_index;
  logic            common_ok;
  logic            issue_insert;
  logic            issue_fixed;
  logic            issue_any;
  logic            issue_error;
  logic            issue_spill;
  logic            issue_request;
  logic [7:0]      req_valid_next;
  logic [2:0]      req_op;

  for (genvar k = 0; k < 8; k++) begin : g_credit_ok
    assign has_credit[k] = |credit[k];
  end

  assign order_room = ~order_count[6];
  assign load_wait  = load_request & ~load_ack;
  assign any_aged   = |aged;
  assign spill_ok   = aged & ~spill_out & has_credit;

  always_comb begin
    spill_onehot = '0;
    spill_index  = '0;
    for (int k = 7; k >= 0; k--) begin
      if (spill_ok[k]) begin
        spill_onehot    = '0;
        spill_onehot[k] = 1'b1;
        spill_index     = 3'(k);
      end
    end
  end

  assign common_ok     = in_valid & order_room & ~load_wait;
  assign issue_insert  = common_ok & is_insert & (settle == 2'd0) & ~any_aged & has_credit[target];
  assign issue_spill   = common_ok & is_insert & (settle == 2'd0) & (|spill_ok);
  assign issue_fixed   = common_ok & (is_receive | is_cancel) & has_credit[target];
  assign issue_any     = common_ok & is_any & (&has_credit) & ~unreduced[2];
  assign issue_error   = common_ok & is_error & (local_credit != 2'd0);
  assign issue         = issue_insert | issue_fixed | issue_any | issue_error;
  assign issue_request = issue_insert | issue_fixed | issue_any | issue_spill;

  // Every accepted event leaves the input register once
  assign event_op      = op;
  assign event_issued  = issue;

  always_comb begin
    req_valid_next = '0;
    if (issue_insert | issue_fixed) begin
      req_valid_next = target_onehot;
    end
    if (issue_any) begin
      req_valid_next = 8'hFF;
    end
    if (issue_spill) begin
      req_valid_next = spill_onehot;
    end
  end

  // An insert with any aged report can only leave as a spill
  always_comb begin
    if (is_insert & any_aged) begin
      req_op = 3'd4;
    end else if (is_cancel) begin
      req_op = 3'd3;
    end else if (is_any) begin
      req_op = 3'd2;
    end else if (is_receive) begin
      req_op = 3'd1;
    end else begin
      req_op = 3'd0;
    end
  end

  // Credits and outstanding spills, clocked only when they change
  logic credit_clk;

  umq_icg u_credit_icg (
    .clk         (clk),
    .enable      (rst | (|req_valid_next) | (|credit_return) | issue_error | local_pop | (|spill_done) | reduced),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst) begin
        credit[k] <= 5'd16;
      end else if (req_valid_next[k] & ~credit_return[k]) begin
        credit[k] <= credit[k] - 1'b1;
      end else if (~req_valid_next[k] & credit_return[k]) begin
        credit[k] <= credit[k] + 1'b1;
      end
    end
  end

  always_ff @(posedge credit_clk) begin
    if (rst) begin
      local_credit <= 2'd2;
    end else if (issue_error & ~local_pop) begin
      local_credit <= local_credit - 1'b1;
    end else if (~issue_error & local_pop) begin
      local_credit <= local_credit + 1'b1;
    end
  end

  always_ff @(posedge credit_clk) begin
    if (rst) begin
      spill_out <= '0;
    end else begin
      spill_out <= (spill_out & ~spill_done) | (issue_spill ? spill_onehot : 8'h00);
    end
  end

  // Any-source receives issued and not yet reduced, at most four, so that
  // the candidate queues cannot overflow
  always_ff @(posedge credit_clk) begin
    if (rst) begin
      unreduced <= '0;
    end else if (issue_any & ~reduced) begin
      unreduced <= unreduced + 1'b1;
    end else if (~issue_any & reduced) begin
      unreduced <= unreduced - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Request bus south register
  // --------------------------------------------------------------------------

  // op, any_tag, src, tag, handle, len, stamp
  umq_spine_bank #(
    .WIDTH (96)
  ) u_req_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue_request),
    .d       ({req_op, in_data[68:0], count}),
    .q       (req_data)
  );

  // Wake, one stage ahead of the request. A wake only opens a slice's clock
  // gate a cycle early, so it covers more than the slices that the event
  // reaches: every slice for a set any-source bit, the target slice for any
  // other event, and the slices with aged headers for every event, without
  // a decode of the op on the port's path. The event at the port, the one
  // in the skid register and the one held are decoded side by side, so that
  // ev_valid only selects between them at the end of the path.
  function automatic logic [7:0] wake_of(input logic [71:0] view, input logic [7:0] aged_any);
    wake_of = (view[69] ? 8'hFF : (8'd1 << view[58:56])) | aged_any;
  endfunction

  logic [7:0] wake_port;
  logic [7:0] wake_skid;
  logic [7:0] wake_held;
  logic [7:0] wake_next;

  assign wake_port = wake_of(ev_data, aged_current | aged_following);
  assign wake_skid = wake_of(skid_data, aged_current | aged_following);
  assign wake_held = wake_of(in_data, aged_current | aged_following);
  assign wake_next = in_load ? (skid_valid ? wake_skid : wake_port)
                             : ((in_valid & ~issue) ? wake_held : '0);

  // Valid and wake bits, clocked while an event is offered or held or any bit
  // is set. The enable uses no issue decision, which keeps the order queue and
  // the aged flags off the gate's path.
  logic request_clk;

  umq_icg u_request_icg (
    .clk         (clk),
    .enable      (rst | ev_valid | in_valid | (|req_valid) | (|req_wake)),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst) begin
      req_valid <= '0;
      req_wake  <= '0;
    end else begin
      req_valid <= req_valid_next;
      req_wake  <= wake_next;
    end
  end

  // --------------------------------------------------------------------------
  // Order and local queues
  // --------------------------------------------------------------------------

  assign order_push = issue | issue_spill;
  assign local_push = issue_error;
  assign local_data = {in_data[67:56], in_data[39:0]};

  always_comb begin
    if (issue_spill) begin
      order_entry = {TYPE_SPILL, spill_index};
    end else if (is_any) begin
      order_entry = {TYPE_BROADCAST, 3'd0};
    end else if (is_error) begin
      order_entry = {TYPE_LOCAL, 3'd0};
    end else begin
      order_entry = {TYPE_SINGLE, target};
    end
  end

  // --------------------------------------------------------------------------
  // Arrival count and count load
  // --------------------------------------------------------------------------

  logic load_apply;

  assign load_apply = load_wait & (order_count == 7'd0);

  umq_spine_bank #(
    .WIDTH (24)
  ) u_count_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst | load_apply | issue_insert),
    .d       (rst ? 24'd0 : (load_apply ? load_value : count + 1'b1)),
    .q       (count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      count_advanced <= 1'b0;
      load_ack       <= 1'b0;
      settle         <= '0;
    end else begin
      count_advanced <= issue_insert;
      if (load_apply) begin
        load_ack <= 1'b1;
      end else if (~load_request) begin
        load_ack <= 1'b0;
      end
      if (load_apply) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 1'b1;
      end
    end
  end

  assign arrival = count;

  // --------------------------------------------------------------------------
  // Awake: status banks clocked while work is in flight and for a while after
  // --------------------------------------------------------------------------

  logic       busy;
  logic [4:0] linger;

  assign busy = in_valid | skid_valid | (order_count != 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      linger <= 5'd31;
      awake  <= 1'b1;
    end else begin
      if (busy) begin
        linger <= 5'd31;
      end else if (linger != 5'd0) begin
        linger <= linger - 1'b1;
      end
      awake <= busy | (linger != 5'd0);
    end
  end

endmodule
