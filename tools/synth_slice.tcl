# ===========================================================================
# synth_slice.tcl  gatesyn script for the slice netlist
# ===========================================================================

lassign $argv top netlist stages reports

source [file join [file dirname [info script]] synth_setup.tcl]

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
synthesize -effort $env(SYNTH_EFFORT) -stages $stages
write_netlist $netlist

report_cell_usage -flat       > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_timing.rpt
report_design_area            > $reports/synth_area.rpt
