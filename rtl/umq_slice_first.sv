// ===========================================================================
// umq_slice_first.sv  Lowest set bit of a vector
// ===========================================================================

module umq_slice_first #(
  parameter int N  = 64,
  parameter int IW = (N > 1) ? $clog2(N) : 1
) (
  input  logic [N-1:0]  bits,
  output logic          found,
  output logic [IW-1:0] index
);

  // The tree halves a power of two, so a shorter vector is padded with
  // clear bits; halving an odd width would drop its last input.
  localparam int WIDTH = 2 ** IW;

  logic [WIDTH-1:0]  padded;
  logic [WIDTH-1:0]  level_found;
  logic [IW-1:0]     level_index [WIDTH];

  assign padded = WIDTH'(bits);

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      level_found[i] = padded[i];
      level_index[i] = IW'(i);
    end
    for (int width = WIDTH; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        level_index[i] = level_found[2*i] ? level_index[2*i] : level_index[2*i+1];
        level_found[i] = level_found[2*i] | level_found[2*i+1];
      end
    end
    found = level_found[0];
    index = level_index[0];
  end

endmodule
