# ===========================================================================
# synth_breakdown.tcl  gatesyn run that keeps the module hierarchy
# ===========================================================================

lassign $argv top netlist reports

set env(SYNTH_KEEP_HIERARCHY) 1
source [file join [file dirname [info script]] synth_setup.tcl]

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
synthesize -effort $env(SYNTH_EFFORT)

# Cell names of the flat netlist begin with the path of their module
write_netlist -flat -paths $netlist
write_register_record -flat -declared $reports/registers.tsv

report_cell_usage       > $reports/cells_by_module.rpt
report_cell_usage -flat > $reports/cells_flat.rpt
report_design_area      > $reports/area.rpt
