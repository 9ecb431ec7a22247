// ===========================================================================
// scan_shift_tb.sv  Shift test of every scan chain
// ===========================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  import scan_setup::*;

  logic              clk = 1'b0;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  int          length     [CHAINS];
  logic        flushed    [CHAINS];
  int          checked    [CHAINS];
  int          mismatches [CHAINS];
  int          unknowns   [CHAINS];
  bit          pattern    [CHAINS][$];
  int unsigned state      [CHAINS];

  // Inputs change at the falling edge and the outputs are read at the next
  // one, so each call is one rising edge.
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] seen);
    scan_in = value;
    @(negedge clk);
    seen = scan_out;
  endtask

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] value;
    int cycles;
    int longest;
    bit waiting;

    scan_en = 1'b1;
    scan_in = '0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      checked[k] = 0;
      mismatches[k] = 0;
      unknowns[k] = 0;
      state[k] = SEED * 32'h9E37_79B9 + k + 1;
    end
    @(negedge clk);

    // Flush from the unknown start
    cycles = 0;
    do begin
      shift('0, seen);
      cycles++;
    end while ($isunknown(seen) && cycles <= BOUND);
    for (int k = 0; k < CHAINS; k++) begin
      flushed[k] = seen[k];
    end
    $display("SCAN flushed after %0d cycles", cycles);

    // Marker
    cycles = 0;
    value = '1;
    do begin
      shift(value, seen);
      value = '0;
      cycles++;
      waiting = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] == 0 && !$isunknown(flushed[k])) begin
          if (seen[k] !== flushed[k]) begin
            length[k] = $isunknown(seen[k]) ? -1 : cycles;
          end else begin
            waiting = 1'b1;
          end
        end
      end
    end while (waiting && cycles <= BOUND);

    // Pattern of twice each chain's length
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    for (int cycle = 1; cycle < 3 * longest; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        value[k] = (length[k] > 0 && cycle < 3 * length[k]) ? next_bit(k) : 1'b0;
        pattern[k].push_back(value[k]);
      end
      shift(value, seen);
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] > 0 && cycle >= length[k] && cycle - length[k] < 2 * length[k]) begin
          checked[k]++;
          if ($isunknown(seen[k])) begin
            unknowns[k]++;
          end else if (seen[k] !== (pattern[k][cycle - length[k]] ^ INVERT[k])) begin
            mismatches[k]++;
          end
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d length %0d flushed %b checked %0d mismatches %0d unknown %0d",
               k, length[k], flushed[k], checked[k], mismatches[k], unknowns[k]);
    end
    $display("SCAN END seed %0d", SEED);
    $finish;
  end

endmodule
