// ===========================================================================
// umq_sync.sv  Two-stage synchronizer for one level
// ===========================================================================

module umq_sync (
  input  logic clk,
  input  logic rst,
  input  logic din,
  output logic dout
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= din;
      stage2 <= stage1;
    end
  end

  assign dout = stage2;

endmodule
