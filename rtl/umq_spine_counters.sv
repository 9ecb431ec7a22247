// ===========================================================================
// umq_spine_counters.sv  Core counters and their transfer to APB
// ===========================================================================

module umq_spine_counters (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic [1:0]      event_op,
  input  logic            event_issued,
  input  logic [2:0]      result_kind,
  input  logic            result_taken,
  input  logic [23:0]     arrival,
  input  logic [7:0][8:0] occupancy,

  // Transfer handshake
  output logic            transfer_request,
  output logic [36:0]     transfer_data,
  input  logic            transfer_ack_async
);

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [3:0][31:0] event_count;
  logic [7:0][31:0] result_count;
  logic [11:0][31:0] counter;

  umq_spine_counter_group #(
    .COUNT (4)
  ) u_events (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .select    (event_op),
    .increment (event_issued),
    .value     (event_count)
  );

  umq_spine_counter_group #(
    .COUNT (8)
  ) u_results (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .select    (result_kind),
    .increment (result_taken),
    .value     (result_count)
  );

  assign counter = {result_count, event_count};

  // --------------------------------------------------------------------------
  // Transfer, one value at a time, in turn
  // --------------------------------------------------------------------------

  localparam logic [4:0] LAST_INDEX = 5'd20;

  logic        transfer_ack;
  logic        idle;
  logic [4:0]  index;
  logic [31:0] value;

  umq_sync u_ack_sync (
    .clk  (clk),
    .rst  (rst),
    .din  (transfer_ack_async),
    .dout (transfer_ack)
  );

  assign idle = (transfer_ack == transfer_request);

  always_comb begin
    if (index < 5'd12) begin
      value = counter[index[3:0]];
    end else if (index == 5'd12) begin
      value = {8'd0, arrival};
    end else begin
      value = {23'd0, occupancy[3'(index - 5'd13)]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_request <= 1'b0;
      index            <= '0;
    end else if (idle) begin
      transfer_request <= ~transfer_request;
      index            <= (index == LAST_INDEX) ? 5'd0 : index + 1'b1;
    end
  end

  // index, value
  umq_spine_bank #(
    .WIDTH (37)
  ) u_transfer_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (idle),
    .d       ({index, value}),
    .q       (transfer_data)
  );

endmodule
