// ===========================================================================
// umq_port_trace.sv  Every output of umq_top, cycle by cycle, to a file
// ===========================================================================

// Bound into umq_top by the mutant comparison only (scripts/mutant_diff.py);
// the sign-off bench never reads it. With +port_trace=FILE, each output is
// sampled at the falling edge of its clock, half a period after it changes,
// and a line is written whenever a sample differs from the one before, so two
// runs give the same file exactly when every output agrees in every cycle,
// valid or not.
module umq_port_trace (
  input logic        clk,
  input logic        pclk,
  input logic        ev_ready,
  input logic        res_valid,
  input logic [63:0] res_data,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic [17:0] scan_out
);

  int     fd;
  longint cycle;
  longint pcycle;
  logic [83:0] core_last;
  logic [33:0] apb_last;
  bit          core_started;
  bit          apb_started;

  initial begin
    string path;
    fd           = 0;
    cycle        = 0;
    pcycle       = 0;
    core_started = 1'b0;
    apb_started  = 1'b0;
    if ($value$plusargs("port_trace=%s", path)) begin
      fd = $fopen(path, "w");
      if (fd == 0) begin
        $fatal(1, "port trace: cannot open %s", path);
      end
    end
  end

  always @(negedge clk) begin
    if (fd != 0) begin
      if (!core_started || {ev_ready, res_valid, res_data, scan_out} !== core_last) begin
        $fdisplay(fd, "clk %0d ev_ready %b res_valid %b res_data %h scan_out %h",
                  cycle, ev_ready, res_valid, res_data, scan_out);
      end
      core_last    = {ev_ready, res_valid, res_data, scan_out};
      core_started = 1'b1;
    end
    cycle++;
  end

  always @(negedge pclk) begin
    if (fd != 0) begin
      if (!apb_started || {apb_prdata, apb_pready, apb_pslverr} !== apb_last) begin
        $fdisplay(fd, "pclk %0d apb_prdata %h apb_pready %b apb_pslverr %b",
                  pcycle, apb_prdata, apb_pready, apb_pslverr);
      end
      apb_last    = {apb_prdata, apb_pready, apb_pslverr};
      apb_started = 1'b1;
    end
    pcycle++;
  end

  final begin
    if (fd != 0) begin
      $fdisplay(fd, "end clk %0d pclk %0d", cycle, pcycle);
      $fclose(fd);
    end
  end

endmodule

bind umq_top umq_port_trace u_port_trace (
  .clk         (clk),
  .pclk        (pclk),
  .ev_ready    (ev_ready),
  .res_valid   (res_valid),
  .res_data    (res_data),
  .apb_prdata  (apb_prdata),
  .apb_pready  (apb_pready),
  .apb_pslverr (apb_pslverr),
  .scan_out    (scan_out)
);
