// ===========================================================================
// four_state_tb.sv  Unknown control signals after power-up reset
// ===========================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CLK_PERIOD  = 0.84;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam int      RESET_CYCLES  = 4;
  localparam int      SETTLE_CYCLES = 96;
  localparam int      CHECK_CYCLES  = 128;

  logic        clk  = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        ev_valid;
  logic        ev_ready;
  logic [71:0] ev_data;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  umq_top dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  // The APB clock starts out of phase with the core clock.
  initial begin
    #(0.31);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // ------------------------------------------------------------------------
  // Watched signals
  // ------------------------------------------------------------------------

  string names    [$];
  string values   [$];
  int    unknowns [$];
  int    first    [$];

  function automatic void watch(int index, string name, logic unknown, string value);
    if (index == names.size()) begin
      names.push_back(name);
      values.push_back("");
      unknowns.push_back(0);
      first.push_back(-1);
    end
    values[index] = value;
    if (unknown) begin
      if (unknowns[index] == 0) begin
        first[index] = int'($realtime * 1000);
      end
      unknowns[index]++;
    end
  endfunction

  `define WATCH(signal) \
    watch(index, `"signal`", $isunknown(signal), $sformatf("%0h", signal)); \
    index++;

  `define WATCH_SLICE(k) \
    `WATCH(dut.u_slice_``k.rst) \
    `WATCH(dut.u_slice_``k.cfg_enable) \
    `WATCH(dut.u_slice_``k.req_wake) \
    `WATCH(dut.u_slice_``k.req_valid) \
    `WATCH(dut.u_slice_``k.cmt_valid) \
    `WATCH(dut.u_slice_``k.rsp_valid) \
    `WATCH(dut.u_slice_``k.sts_oldest_valid) \
    `WATCH(dut.u_slice_``k.sts_count)

  task automatic sample();
    int index = 0;
    `WATCH(ev_ready)
    `WATCH(res_valid)
    // res_data is not watched: it is a data output, read only with res_valid,
    // and its register bank has no reset.
    `WATCH(apb_prdata)
    `WATCH(apb_pready)
    `WATCH(apb_pslverr)
    `WATCH(scan_out)
    `WATCH_SLICE(0)
    `WATCH_SLICE(1)
    `WATCH_SLICE(2)
    `WATCH_SLICE(3)
    `WATCH_SLICE(4)
    `WATCH_SLICE(5)
    `WATCH_SLICE(6)
    `WATCH_SLICE(7)
  endtask

  // ------------------------------------------------------------------------
  // Power-up reset
  // ------------------------------------------------------------------------
  // Both resets are low from the start with both clocks running, and each
  // rises after four cycles of its own clock, the shortest reset allowed.
  // Data inputs stay unknown, because no valid or select is ever high.

  initial begin
    rst_n       = 1'b0;
    presetn     = 1'b0;
    ev_valid    = 1'b0;
    ev_data     = 'x;
    res_ready   = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 'x;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
    scan_en     = 1'b0;
    scan_in     = 'x;

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("RESET rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        $display("RESET presetn released at %0.3f ns", $realtime);
      end
    join

    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("RESET checks from %0.3f ns for %0d clk cycles", $realtime, CHECK_CYCLES);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      sample();
    end

    for (int i = 0; i < names.size(); i++) begin
      $display("RESET signal %s value %s unknown %0d first %0d", names[i], values[i],
               unknowns[i], first[i]);
    end
    $display("RESET END");
    $finish;
  end

endmodule
