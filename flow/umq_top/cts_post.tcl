# =============================================================================
# cts_post.tcl  Constraints again after the tree, and repair
# =============================================================================

set reports $::env(REPORTS_DIR)

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------
# Port budgets count from the mean arrival of the built tree, and the slices
# are timed by their own views from here on.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_checks -path_delay min_max -through [get_pins u_slice_*/clk] \
  -format full_clock_expanded -digits 1 > $reports/4_cts_slice_clock.rpt

# ---------------------------------------------------------------------------
# Event inputs without their driver
# ---------------------------------------------------------------------------
# The hand-off's Liberty view leaves out the stated driving cell, which adds
# about 50 ps at SS to an event input. Their hold is repaired first for an
# input edge that much earlier, so that the view comes near hold with an
# ideal input edge as well (integration notes, section 10). Repaired after
# the setup repair, these buffers took the event registers' setup to
# -35 ps (top run R54); repaired before it, the setup repair sees them.
set_input_delay {*}[at_mean_arrival clk] -min -$::env(TOP_EVENT_DRIVER_DELAY) \
  [get_ports {ev_valid ev_data[*]}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -setup_margin $::env(ECO_SETUP_MARGIN)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
repair_timing_helper

# ---------------------------------------------------------------------------
# Shift paths
# ---------------------------------------------------------------------------
# The functional constraints hold scan_en low and leave the scan ports out,
# so the chains' own hold, from scan_in into a chain's first stage above
# all, is repaired with scan_en free and those exceptions taken back. The
# constraints are then read again as they stand.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Held by case analysis, scan_en's nets carry no slew in either mode, so
# the earlier repairs left buffers of 95 scan enables each at 0.334 ns (top
# run R50). Its tree is repaired here with scan_en free, with room for the
# routed wires, which no later repair sees on these nets.
repair_design -slew_margin $::env(SCAN_SLEW_MARGIN)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/4_cts_slack.rpt
report_tns -digits 1 >> $reports/4_cts_slack.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 >> $reports/4_cts_slack.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 >> $reports/4_cts_slack.rpt
