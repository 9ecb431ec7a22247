# ===========================================================================
# umq_slice_abstract.sdc  Slice constraints for timing views
# ===========================================================================

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 840 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan shift is off in functional mode, so the scan flops and the clock gate
# take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port load
# ---------------------------------------------------------------------------
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ---------------------------------------------------------------------------
# Spine interface (req, cmt, cfg in; rsp, sts out)
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs  [all_inputs -no_clocks]

set_input_delay  {*}$outside -max 336 $inputs
set_input_delay  {*}$outside -min 0   $inputs
# The wake opens the root clock gate, whose clock pin lies about 300 ps ahead
# of the registers at the slow corner, so it has a tighter budget.
set_input_delay  {*}$outside -max 200 [get_ports req_wake]
set_output_delay {*}$outside -max 504 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
