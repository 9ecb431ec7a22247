# ===========================================================================
# placed.tcl  Setup repair on the legal placement, checks and hand-off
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
# SRAM clock
# ---------------------------------------------------------------------------
# The tree will tap the macros' clock pins above the register leaves, so they
# are clocked early. The clock is ideal here, so the planned lead is given as
# a latency: flop-to-SRAM paths lose it and SRAM-to-flop paths gain it.
set macros [get_cells -filter "ref_name =~ fakeram*"]
set_clock_latency -$::env(SLICE_SRAM_CLOCK_EARLY) \
  [get_pins -of_objects $macros -filter "direction == input && name == clk"]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Sign-off asks for a buffer between every switching port and the logic.
# Setup repair took the one on scan_out[0] out in slice run 23, so the
# buffers that placement put on the ports are kept from here on.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 953 "port buffers kept: $kept"

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------
# Repair runs after legalization and is legalized again. Global placement
# leaves cells over the narrow header macro, and a repair on those places
# was lost when legalization moved them round it.
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/3_placed_slack_before_repair.rpt
report_tns -digits 1 >> $reports/3_placed_slack_before_repair.rpt
repair_timing -setup -setup_margin 0 -verbose
detailed_placement
check_placement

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
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
write_verilog $::env(RESULTS_DIR)/3_5_place_dp.v
