# =============================================================================
# eco.tcl  Timing repair on the routed top
# =============================================================================

# The margins that the repairs before routing kept run out on a few paths
# once the wires are real, most of all hold into the late slice pairs at
# FF. These are repaired on extracted parasitics, and every round is routed
# again and kept only if it gains.

# The repair on routed wires is a procedure of the layout tool's hooks
# (LAYOUT_HOOKS), since OpenROAD has no single command for it.
source $::env(LAYOUT_HOOKS)

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# Cuts carry the platform's via resistances, as sign-off's extraction gives
# them; the technology LEF has none.
foreach {layer ohms} $::env(ECO_CUT_RESISTANCE) {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
    utl::error FLW 970 "$layer is no cut layer of the technology"
  }
  $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# scan_en is left free in the first round, since under case analysis its nets
# carry no slew and the repair passed over 7 scan enable pins at 0.375 ns on
# the routed wires to the mid station (top run R56).
unset_case_analysis [get_ports scan_en]
umq_repair_routed $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) \
  $::env(SLEW_MARGIN) $::env(RCX_RULES)

# Hold of the shift mode, where scan_in reaches each chain's first stage,
# then the functional constraints again
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
umq_repair_routed $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) \
  $::env(SLEW_MARGIN) $::env(RCX_RULES)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/5_eco_slack.rpt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/5_eco_slack.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/5_eco_slack.rpt
