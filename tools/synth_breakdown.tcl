# ===========================================================================
# synth_breakdown.tcl  gatesyn run that keeps the module hierarchy
# ===========================================================================

lassign $argv top netlist reports

set_thread_count $env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
foreach file $env(SYNTH_LIBS) {
  read_liberty $file
}
read_lef -tech $env(SYNTH_TECH_LEF)
foreach file $env(SYNTH_CELL_LEFS) {
  read_lef $file
}
set_dont_use $env(SYNTH_DONT_USE)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# As in synth_slice.tcl, except that every module keeps its place. Logic is
# still optimised across the module borders and only then grouped into the
# modules, so that the count stays that of the flat netlist.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_memory_limit 65536
set_keep_hierarchy -all -across

read_rtl -top $top {*}$env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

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
