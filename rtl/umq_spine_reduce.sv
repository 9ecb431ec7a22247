// ===========================================================================
// umq_spine_reduce.sv  Oldest of eight candidate stamps
// ===========================================================================

module umq_spine_reduce (
  input  logic [7:0]       candidate,
  input  logic [7:0][23:0] stamp,
  output logic [7:0]       winner,
  output logic [7:0]       beaten,
  output logic             found
);

  // Pairwise age, all 28 pairs at once
  logic [7:0][7:0] beats;
  logic [23:0]     difference [8][8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        difference[i][j] = '0;
        beats[i][j]      = 1'b1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        difference[i][j] = stamp[j] - stamp[i];
        beats[j][i]      = difference[i][j][23];
        beats[i][j]      = ~difference[i][j][23];
      end
    end
  end

  // A candidate that another candidate beats has lost; the one left wins
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beaten[i] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (j != i) begin
          beaten[i] = beaten[i] | (candidate[j] & ~beats[i][j]);
        end
      end
      winner[i] = candidate[i] & ~beaten[i];
    end
  end

  assign found = |candidate;

endmodule
