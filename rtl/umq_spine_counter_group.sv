// ===========================================================================
// umq_spine_counter_group.sv  Counters that share one incrementer
// ===========================================================================

module umq_spine_counter_group #(
  parameter int COUNT = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [$clog2(COUNT)-1:0]     select,
  input  logic                         increment,
  output logic [COUNT-1:0][31:0]       value
);

  // At most one counter of the group advances in a cycle, so all of them
  // take the same next value and only the selected one is clocked.
  logic [31:0] next_value;

  assign next_value = rst ? 32'd0 : value[select] + 1'b1;

  for (genvar i = 0; i < COUNT; i++) begin : g_counter
    umq_spine_bank #(
      .WIDTH (32)
    ) u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (rst | (increment & (select == i))),
      .d       (next_value),
      .q       (value[i])
    );
  end

endmodule
