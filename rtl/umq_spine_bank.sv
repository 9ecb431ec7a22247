// ===========================================================================
// umq_spine_bank.sv  Data register bank on its own gated clock
// ===========================================================================

module umq_spine_bank #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  umq_icg u_icg (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // No reset of its own: a reset value, where one is needed, comes in on d
  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
