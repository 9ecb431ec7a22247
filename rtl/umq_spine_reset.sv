// ===========================================================================
// umq_spine_reset.sv  Core reset stretch and distribution
// ===========================================================================

module umq_spine_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_now,
  output logic spine_reset,
  output logic slice_reset_south,
  output logic core_open
);

  umq_reset_sync u_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst    (reset_now)
  );

  // Stretch by eight cycles beyond the synchronizer's release
  logic [3:0] hold;
  logic       held;

  always_ff @(posedge clk) begin
    if (reset_now) begin
      hold <= 4'd8;
      held <= 1'b1;
    end else begin
      if (hold != 4'd0) begin
        hold <= hold - 1'b1;
      end
      held <= (hold > 4'd1);
    end
  end

  assign spine_reset = reset_now | held;

  // The two shadow stages match the station and slice registers, so the
  // core opens only once every slice has left reset.
  logic [1:0] shadow;

  always_ff @(posedge clk) begin
    if (spine_reset) begin
      slice_reset_south <= 1'b1;
      shadow            <= 2'b11;
      core_open         <= 1'b0;
    end else begin
      slice_reset_south <= 1'b0;
      shadow            <= {shadow[0], slice_reset_south};
      core_open         <= ~(slice_reset_south | (|shadow));
    end
  end

endmodule
