# ===========================================================================
# placed.tcl  Placed checks, timing report and hand-off files
# ===========================================================================

set reports $::env(REPORTS_DIR)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Every endpoint is timed and every name in the constraints matches.
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
if {[regexp -nocase {unconstrained} $unconstrained]} {
  error "unconstrained endpoints:\n$unconstrained"
}
with_output_to_variable reread {read_sdc $::env(SLICE_SDC)}
if {[regexp -nocase {not found|matches nothing|no match} $reread]} {
  error "constraints that match nothing:\n$reread"
}

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------
# The walk's SRAM hops and the wide write-data selects are judged here, at
# placement, so that the floorplan is decided on repaired paths.
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/3_placed_slack_before_repair.rpt
report_tns -digits 1 >> $reports/3_placed_slack_before_repair.rpt
repair_timing -setup -setup_margin 0 -verbose

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/3_placed_slack.rpt
report_tns -digits 1 >> $reports/3_placed_slack.rpt
report_worst_slack -min -digits 1 >> $reports/3_placed_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_placed_setup.rpt

# Walk hops: each macro's address from the read data of the level before
report_checks -path_delay max -to [get_pins */addr_in*] -group_path_count 12 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -fields {cap fanout} -digits 1 \
  > $reports/3_placed_hops.rpt

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------
write_def $::env(RESULTS_DIR)/3_4_place_resized.def
write_verilog $::env(RESULTS_DIR)/3_4_place_resized.v
