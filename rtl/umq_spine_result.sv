// ===========================================================================
// umq_spine_result.sv  Result stage, reduction and output registers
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
  input  logic [7:0][78:0] reply_head,
  output logic [7:0]       reply_pop,
  output logic [7:0]       spill_done,

  // Local queue head
  input  logic [51:0]      local_head,
  output logic             local_pop,

  // Verdicts, CMT south register
  output logic             cmt_valid,
  output logic [7:0]       cmt_commit,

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
  // Reduction
  // --------------------------------------------------------------------------

  logic [7:0]       candidate;
  logic [7:0][23:0] candidate_stamp;
  logic [7:0]       winner;
  logic             found;

  for (genvar k = 0; k < 8; k++) begin : g_candidate
    assign candidate[k]       = (reply_head[k][78:76] == 3'd2);
    assign candidate_stamp[k] = reply_head[k][23:0];
  end

  umq_spine_reduce u_reduce (
    .candidate (candidate),
    .stamp     (candidate_stamp),
    .winner    (winner),
    .found     (found)
  );

  // The reply of one slice, and the broadcast's winner. With no candidate
  // slice 0's reply carries the event's fields.
  logic [7:0]  winner_select;
  logic [78:0] single;
  logic [78:0] reduced;
  logic [78:0] chosen;
  logic [63:0] word;

  assign winner_select = found ? winner : 8'h01;

  always_comb begin
    single  = '0;
    reduced = '0;
    for (int k = 0; k < 8; k++) begin
      single  = single  | (reply_head[k] & {79{slice_onehot[k]}});
      reduced = reduced | (reply_head[k] & {79{winner_select[k]}});
    end
  end

  assign chosen = broadcast ? reduced : single;

  // kind, zeros, src, handle, len
  always_comb begin
    if (local_head_type) begin
      word = {3'd7, 9'd0, local_head};
    end else begin
      word = {chosen[78:76], 9'd0, chosen[75:24]};
    end
  end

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
  assign emit        = fire & ~(spill & (single[78:76] == 3'd3));

  assign order_pop   = fire;
  assign local_pop   = fire & local_head_type;
  assign reply_pop   = (fire & ~local_head_type) ? (broadcast ? 8'hFF : slice_onehot) : 8'h00;
  assign spill_done  = (fire & spill) ? slice_onehot : 8'h00;

  // Verdicts
  always_ff @(posedge clk) begin
    if (rst) begin
      cmt_valid <= 1'b0;
    end else begin
      cmt_valid <= fire & broadcast;
    end
  end

  umq_spine_bank #(
    .WIDTH (8)
  ) u_cmt_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (fire & broadcast),
    .d       (winner),
    .q       (cmt_commit)
  );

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
