# =============================================================================
# umq_top_func.sdc  Functional mode constraints of umq_top
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk  -period 840   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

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
# Event interface (clk)
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

set event_in  [get_ports {ev_valid ev_data[*]}]
set event_out [get_ports ev_ready]

set_input_delay  {*}$clk_outside -max 336 $event_in
set_input_delay  {*}$clk_outside -min 0   $event_in
set_output_delay {*}$clk_outside -max 336 $event_out
set_output_delay {*}$clk_outside -min 0   $event_out

# -----------------------------------------------------------------------------
# Result interface (clk)
# -----------------------------------------------------------------------------
set result_in  [get_ports res_ready]
set result_out [get_ports {res_valid res_data[*]}]

set_input_delay  {*}$clk_outside -max 378 $result_in
set_input_delay  {*}$clk_outside -min 0   $result_in
set_output_delay {*}$clk_outside -max 378 $result_out
set_output_delay {*}$clk_outside -min 0   $result_out

# -----------------------------------------------------------------------------
# APB interface (pclk)
# -----------------------------------------------------------------------------
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$pclk_outside -max 5000 $apb_in
set_input_delay  {*}$pclk_outside -min 0    $apb_in
set_output_delay {*}$pclk_outside -max 5000 $apb_out
set_output_delay {*}$pclk_outside -min 0    $apb_out

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# Chain 17 runs through the APB registers, so its ends are timed on pclk as
# the shift mode does.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$clk_outside  -max 336  [get_ports $core_scan_in]
set_input_delay  {*}$clk_outside  -min 0    [get_ports $core_scan_in]
set_output_delay {*}$clk_outside  -max 336  [get_ports $core_scan_out]
set_output_delay {*}$clk_outside  -min 0    [get_ports $core_scan_out]
set_input_delay  {*}$pclk_outside -max 5000 [get_ports {scan_in[17]}]
set_input_delay  {*}$pclk_outside -min 0    [get_ports {scan_in[17]}]
set_output_delay {*}$pclk_outside -max 5000 [get_ports {scan_out[17]}]
set_output_delay {*}$pclk_outside -min 0    [get_ports {scan_out[17]}]

# The chains are read only while scan_en is high, which this mode holds low,
# so nothing that enters at scan_in or leaves at scan_out is functional here.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through umq_reset_sync, so its
# only timing need is to reach the synchronizer within one core cycle. Its delay
# counts from the ideal edge: the bound ignores clock latency, and the mean
# arrival of the built tree would add the tree's latency to a path that
# has none.
set_input_delay  -clock clk 0 [get_ports rst_n]
set_max_delay 840 -ignore_clock_latency -from [get_ports rst_n]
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
# Every crossing from pclk passes umq_sync or is a register held stable behind
# a synchronized request. Its delay is bounded to one core cycle so that the
# held value settles before the synchronized request is seen.
set_max_delay 840 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Counter copies toward pclk are held stable from the request until the
# acknowledge returns, so the same one-cycle bound applies in this direction.
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
