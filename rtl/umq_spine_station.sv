// ===========================================================================
// umq_spine_station.sv  Bus station serving one half of the slices
// ===========================================================================

module umq_spine_station #(
  parameter bit STATUS_STAGE = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Request bus
  input  logic [3:0]       req_valid_in,
  input  logic [95:0]      req_data_in,
  input  logic [3:0]       req_wake_in,
  output logic [3:0]       req_valid,
  output logic [95:0]      req_data,
  output logic [3:0]       req_wake,

  // Verdicts
  input  logic [3:0]       cmt_valid_in,
  input  logic [3:0]       cmt_commit_in,
  output logic [3:0]       cmt_valid,
  output logic [3:0]       cmt_commit,

  // Replies
  input  logic [3:0]       rsp_valid_in,
  input  logic [3:0][80:0] rsp_data_in,
  output logic [3:0]       rsp_valid,
  output logic [3:0][80:0] rsp_data,

  // Status
  input  logic             awake,
  input  logic [3:0][33:0] status_in,
  output logic [3:0][33:0] status,

  // Slice configuration and reset
  input  logic [3:0]       slice_enable_async,
  output logic [3:0]       cfg_enable,
  input  logic             slice_reset_in,
  output logic [3:0]       slice_reset
);

  // --------------------------------------------------------------------------
  // Request, wake and verdict
  // --------------------------------------------------------------------------

  // Valid bits, on the free-running clock. A gate for these 16 registers
  // would need its enable from the request valid bits that arrive from the
  // south end, over 400 um away at the mid station, ahead of the gate's own
  // clock: in the top's routed runs R28 to R30 that enable missed setup by
  // 119 to 275 ps at SS, while the valid registers themselves met it.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= '0;
      req_wake  <= '0;
      cmt_valid <= '0;
      rsp_valid <= '0;
    end else begin
      req_valid <= req_valid_in;
      req_wake  <= req_wake_in;
      cmt_valid <= cmt_valid_in;
      rsp_valid <= rsp_valid_in;
    end
  end

  umq_spine_bank #(
    .WIDTH (96)
  ) u_req_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (|req_valid_in),
    .d       (req_data_in),
    .q       (req_data)
  );

  umq_spine_bank #(
    .WIDTH (4)
  ) u_cmt_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (|cmt_valid_in),
    .d       (cmt_commit_in),
    .q       (cmt_commit)
  );

  // --------------------------------------------------------------------------
  // Replies, one bank per slice
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_reply
    umq_spine_bank #(
      .WIDTH (81)
    ) u_rsp_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (rsp_valid_in[k]),
      .d       (rsp_data_in[k]),
      .q       (rsp_data[k])
    );
  end

  // --------------------------------------------------------------------------
  // Status, staged only at mid-spine
  // --------------------------------------------------------------------------

  if (STATUS_STAGE) begin : g_status
    umq_spine_bank #(
      .WIDTH (4 * 34)
    ) u_status_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (awake),
      .d       (status_in),
      .q       (status)
    );
  end else begin : g_status_through
    assign status = status_in;
  end

  // --------------------------------------------------------------------------
  // Slice enables and resets
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_enable
    umq_sync u_enable_sync (
      .clk  (clk),
      .rst  (rst),
      .din  (slice_enable_async[k]),
      .dout (cfg_enable[k])
    );
  end

  // These registers carry the reset itself, so they have none of their own
  logic reset_stage;

  always_ff @(posedge clk) begin
    reset_stage <= slice_reset_in;
    slice_reset <= {4{reset_stage}};
  end

endmodule
