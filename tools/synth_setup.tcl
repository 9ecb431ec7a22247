# ===========================================================================
# synth_setup.tcl  gatesyn libraries, register rules and design read
# ===========================================================================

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

# The breakdown run keeps every module in its place. Logic is still
# optimised across the module borders and only then grouped into the
# modules, so that the count stays that of the flat netlist.
if {[info exists env(SYNTH_KEEP_HIERARCHY)] && $env(SYNTH_KEEP_HIERARCHY)} {
  set_keep_hierarchy -all -across
}

read_rtl -top $top {*}$env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
