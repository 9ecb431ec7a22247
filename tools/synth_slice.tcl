# ===========================================================================
# synth_slice.tcl  gatesyn script for the slice netlist
# ===========================================================================

lassign $argv top netlist stages reports

set_thread_count $env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Standard cells first, since the first file sets the time unit (ps).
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
# Registers stay as written, so that the netlist pairs with the RTL by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The walk contexts and the T4 summary are register arrays by design, larger
# than the default bound for memories built from flops.
set_memory_limit 65536

read_rtl -top $top {*}$env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
synthesize -effort $env(SYNTH_EFFORT) -stages $stages
write_netlist $netlist

report_cell_usage -flat       > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_timing.rpt
report_design_area            > $reports/synth_area.rpt
