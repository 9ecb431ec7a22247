# =============================================================================
# placed_report.tcl  Timing, size and DEF of the placed top
# =============================================================================

set summary $::env(REPORTS_DIR)/3_placed_summary.rpt
set block   [ord::get_db_block]

# Cell count without taps and slices
set cells 0
set slvt  0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set area [expr {$area / double($dbu * $dbu)}]

set out [open $summary w]
puts $out [format "%-24s %d" "standard cells" $cells]
puts $out [format "%-24s %.1f um2" "standard cell area" $area]
puts $out [format "%-24s %.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
puts $out [format "%-24s %.1f ps" "worst setup slack" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $out [format "%-24s %.1f ps" "total negative slack" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $out [format "%-24s %.1f ps" "worst hold slack" [expr {[sta::worst_slack_cmd min] * 1e12}]]
if {[info exists ::slice_budget_pins]} {
  set budget_slack 1e9
  foreach pin $::slice_budget_pins {
    set budget_slack [expr {min($budget_slack, [get_property $pin slack_max])}]
  }
  puts $out [format "%-24s %.1f ps" "slice input budget slack" $budget_slack]
}
close $out

report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/3_placed_setup.rpt
report_checks -path_delay min -group_path_count 10 \
  > $::env(REPORTS_DIR)/3_placed_hold.rpt

write_def $::env(RESULTS_DIR)/3_placed.def
