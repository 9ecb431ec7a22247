// ===========================================================================
// umq_spine_result.sv  Result stage and output registers
// ===========================================================================

module umq_spine_result (
  input  logic             clk,
  input  logic             rst,
  input  logic             reset_now,
  input  logic             scan_en,

  // Order queue head
  input  logic             order_ready,
  input  logic [4:0]       order_head,
  output logic             order_pop,

  // Reply queue heads
  input  logic [7:0]       reply_ready,
  input  logic [7:0][54:0] reply_head,
  output logic [7:0]       reply_pop,
  output logic [7:0]       spill_done,

  // Local queue head
  input  logic [51:0]      local_head,
  output logic             local_pop,

  // Winner of the head broadcast
  input  logic             verdict_found,
  input  logic [7:0]       verdict_winner,
  input  logic [7:0]       verdict_from_reply,
  output logic             verdict_pop,

  // Result port
  output logic             res_valid,
  input  logic             res_ready,
  output logic [63:0]      res_data,

  // Counters
  output logic [2:0]       result_kind,
  output logic             result_taken
);

  localparam logic [1:0] TYPE_BROADCAST = 2'd1;
  localparam logic [1:0] TYPE_SPILL     = 2'd2;
  localparam logic [1:0] TYPE_LOCAL     = 2'd3;

  // --------------------------------------------------------------------------
  // Head decode
  // --------------------------------------------------------------------------

  logic [1:0]  head_type;
  logic [2:0]  head_slice;
  logic [7:0]  slice_onehot;
  logic        broadcast;
  logic        spill;
  logic        local_head_type;
  logic        replies_present;

  assign head_type       = order_head[4:3];
  assign head_slice      = order_head[2:0];
  assign broadcast       = (head_type == TYPE_BROADCAST);
  assign spill           = (head_type == TYPE_SPILL);
  assign local_head_type = (head_type == TYPE_LOCAL);

  always_comb begin
    slice_onehot = '0;
    slice_onehot[head_slice] = 1'b1;
  end

  always_comb begin
    if (broadcast) begin
      replies_present = &reply_ready;
    end else if (local_head_type) begin
      replies_present = 1'b1;
    end else begin
      replies_present = |(reply_ready & slice_onehot);
    end
  end

  // --------------------------------------------------------------------------
  // Result word
  // --------------------------------------------------------------------------

  // One select per source, so the result word takes a single AND-OR level.
  // With no candidate slice 0's reply carries the event's fields. Once the
  // head broadcast's replies are all present, its verdict is at the head of
  // the verdict queue, or the reduction decides it in this cycle.
  logic [7:0]  winner_select;
  logic [7:0]  pick;
  logic [2:0]  single_kind;
  logic [54:0] chosen;
  logic [63:0] word;

  assign winner_select = verdict_found ? verdict_winner : 8'h01;
  assign pick          = local_head_type ? 8'h00 : (broadcast ? winner_select : slice_onehot);

  // A winner whose offer was its previous one (two offers) gives the fields
  // kept from its offer for the previous broadcast.
  logic [7:0][54:0] previous_fields;
  logic [7:0][54:0] offer_fields;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      offer_fields[k] = (broadcast & ~verdict_from_reply[k]) ? previous_fields[k] : reply_head[k];
    end
  end

  // kind, src, handle, len
  always_comb begin
    single_kind = '0;
    chosen      = {3'd7, local_head} & {55{local_head_type}};
    for (int k = 0; k < 8; k++) begin
      single_kind = single_kind | (reply_head[k][54:52] & {3{slice_onehot[k]}});
      chosen      = chosen | (offer_fields[k] & {55{pick[k]}});
    end
  end

  assign word = {chosen[54:52], 9'd0, chosen[51:0]};

  // --------------------------------------------------------------------------
  // Firing
  // --------------------------------------------------------------------------

  logic        result_valid;
  logic [63:0] result_data;
  logic        skid_valid;
  logic        result_move;
  logic        fire;
  logic        emit;

  assign result_move = result_valid & ~skid_valid;
  assign fire        = order_ready & replies_present & (~result_valid | result_move);

  // A spill answered with no match leaves no result
  assign emit        = fire & ~(spill & (single_kind == 3'd3));

  assign order_pop   = fire;
  assign local_pop   = fire & local_head_type;
  assign reply_pop   = (fire & ~local_head_type) ? (broadcast ? 8'hFF : slice_onehot) : 8'h00;
  assign spill_done  = (fire & spill) ? slice_onehot : 8'h00;
  assign verdict_pop = fire & broadcast;

  // Fields of each slice's offer for the last broadcast taken
  for (genvar k = 0; k < 8; k++) begin : g_previous
    umq_spine_bank #(
      .WIDTH (55)
    ) u_previous_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (fire & broadcast & verdict_from_reply[k]),
      .d       (reply_head[k]),
      .q       (previous_fields[k])
    );
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else if (emit) begin
      result_valid <= 1'b1;
    end else if (result_move) begin
      result_valid <= 1'b0;
    end
  end

  umq_spine_bank #(
    .WIDTH (64)
  ) u_result_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (emit),
    .d       (word),
    .q       (result_data)
  );

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------

  logic        out_valid;
  logic [63:0] out_data;
  logic [63:0] skid_data;
  logic        taken;
  logic        out_load;
  logic        skid_load;

  assign taken     = out_valid & res_ready;
  assign out_load  = (result_move & (~out_valid | taken)) | (taken & skid_valid);
  assign skid_load = result_move & out_valid & ~taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= out_load | (out_valid & ~taken);
      skid_valid <= skid_load | (skid_valid & ~taken);
    end
  end

  umq_spine_bank #(
    .WIDTH (64)
  ) u_out_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (out_load),
    .d       (skid_valid ? skid_data : result_data),
    .q       (out_data)
  );

  umq_spine_bank #(
    .WIDTH (64)
  ) u_skid_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (skid_load),
    .d       (result_data),
    .q       (skid_data)
  );

  assign res_valid = out_valid & ~reset_now;
  assign res_data  = out_data;

  assign result_kind  = out_data[63:61];
  assign result_taken = taken;

endmodule
