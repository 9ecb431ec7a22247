# =============================================================================
# umq_top_shift.sdc  Scan shift constraints of umq_top
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan shift: every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drive, load and derates
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

# OCV on every cell and net. The slice views come per corner, so the slices
# take the same 5% as the cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Core ports (clk)
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Chains 0 to 16 run on clk, chain 17 on pclk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set core_in  [get_ports [concat {ev_valid ev_data[*] res_ready} $core_scan_in]]
set core_out [get_ports [concat {ev_ready res_valid res_data[*]} $core_scan_out]]
set apb_in   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[17]}]
set apb_out  [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[17]}]

set_input_delay  {*}$clk_outside -max 5000 $core_in
set_input_delay  {*}$clk_outside -min 0    $core_in
set_output_delay {*}$clk_outside -max 5000 $core_out
set_output_delay {*}$clk_outside -min 0    $core_out

# -----------------------------------------------------------------------------
# APB ports and chain 17 (pclk)
# -----------------------------------------------------------------------------
set_input_delay  {*}$pclk_outside -max 5000 $apb_in
set_input_delay  {*}$pclk_outside -min 0    $apb_in
set_output_delay {*}$pclk_outside -max 5000 $apb_out
set_output_delay {*}$pclk_outside -min 0    $apb_out

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through umq_reset_sync, so its
# only timing need is to reach the synchronizer within one shift cycle. Its delay
# counts from the ideal edge: the bound ignores clock latency, and the mean
# arrival of the built tree would add the tree's latency to a path that
# has none.
set_input_delay  -clock clk 0 [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset input
set_false_path -hold -from [get_ports rst_n]

# presetn is treated the same way against one pclk cycle.
set_input_delay  -clock pclk 0 [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# No hold check on the asynchronous APB reset input
set_false_path -hold -from [get_ports presetn]

# -----------------------------------------------------------------------------
# Crossings between clk and pclk
# -----------------------------------------------------------------------------
# No chain mixes the clocks, so the only crossings are the functional ones
# through umq_sync and the held handshake registers, bounded here to one
# shift cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Counter copies toward pclk are held stable from the request until the
# acknowledge returns, so the same bound applies in this direction.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
