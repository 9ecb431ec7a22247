// ===========================================================================
// umq_slice.sv  Match index slice: ports, clock gate, core
// ===========================================================================

module umq_slice #(
  parameter int WALKS = 12
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        req_wake,
  input  logic        req_valid,
  input  logic [2:0]  req_op,
  input  logic        req_any_tag,
  input  logic [11:0] req_src,
  input  logic [15:0] req_tag,
  input  logic [23:0] req_handle,
  input  logic [15:0] req_len,
  input  logic [23:0] req_stamp,
  output logic        rsp_valid,
  output logic [2:0]  rsp_kind,
  output logic [23:0] rsp_stamp,
  output logic [11:0] rsp_src,
  output logic [23:0] rsp_handle,
  output logic [15:0] rsp_len,
  output logic        rsp_any,
  output logic        rsp_second,
  input  logic        cmt_valid,
  input  logic        cmt_commit,
  input  logic        cfg_enable,
  output logic        sts_oldest_valid,
  output logic [23:0] sts_oldest_stamp,
  output logic [8:0]  sts_count
);

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // ------------------------------------------------------------------------
  // Root clock gate
  // ------------------------------------------------------------------------

  logic gated_clk;
  logic busy;
  logic wake_held;
  logic reset;

  // The wake opens the gate for the edge that captures it, and the captured
  // copy keeps it open for the edge that samples the request.
  umq_icg u_gate (
    .clk         (clk),
    .enable      (req_wake | wake_held | busy | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------

  logic        request_valid;
  logic [95:0] request_data;
  logic        verdict_valid;
  logic        verdict_commit;
  logic        enable_held;

  // The reset is registered on the ungated clock, so it opens the gate
  // itself, and fans out from this flop.
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      wake_held      <= 1'b0;
      request_valid  <= 1'b0;
      request_data   <= '0;
      verdict_valid  <= 1'b0;
      verdict_commit <= 1'b0;
      enable_held    <= 1'b0;
    end else begin
      wake_held      <= req_wake;
      request_valid  <= req_valid;
      request_data   <= {req_op, req_any_tag, req_src, req_tag, req_handle, req_len, req_stamp};
      verdict_valid  <= cmt_valid;
      verdict_commit <= cmt_commit;
      enable_held    <= cfg_enable;
    end
  end

  // ------------------------------------------------------------------------
  // Intake and core
  // ------------------------------------------------------------------------

  logic        head_valid;
  logic [95:0] head_data;
  logic [3:0]  head_index;
  logic        head_advance;
  logic        head_retire;
  logic [3:0]  read_index;
  logic [95:0] read_data;
  logic        intake_occupied;

  umq_slice_intake #(.WIDTH(96)) u_intake (
    .clk        (gated_clk),
    .rst        (reset),
    .push       (request_valid),
    .push_data  (request_data),
    .advance    (head_advance),
    .retire     (head_retire),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_index (head_index),
    .read_index (read_index),
    .read_data  (read_data),
    .occupied   (intake_occupied)
  );

  logic engine_busy;

  umq_slice_engine #(.WALKS(WALKS)) u_engine (
    .clk              (gated_clk),
    .rst              (reset),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_index       (head_index),
    .head_advance     (head_advance),
    .head_retire      (head_retire),
    .read_index       (read_index),
    .read_data        (read_data),
    .cmt_valid        (verdict_valid),
    .cmt_commit       (verdict_commit),
    .cfg_enable       (enable_held),
    .rsp_valid        (rsp_valid),
    .rsp_kind         (rsp_kind),
    .rsp_stamp        (rsp_stamp),
    .rsp_src          (rsp_src),
    .rsp_handle       (rsp_handle),
    .rsp_len          (rsp_len),
    .rsp_any          (rsp_any),
    .rsp_second       (rsp_second),
    .sts_oldest_valid (sts_oldest_valid),
    .sts_oldest_stamp (sts_oldest_stamp),
    .sts_count        (sts_count),
    .busy             (engine_busy)
  );

  assign busy = engine_busy | intake_occupied | verdict_valid;

endmodule
