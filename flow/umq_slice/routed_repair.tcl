# ===========================================================================
# routed_repair.tcl  Timing repair on the routed slice
# ===========================================================================

# The spare islands take their rows after global placement, so legalization
# moves the logic around them, and a few walk paths into HDR's address came
# out 13 ps short at sign-off once routed (slice run 40). These are repaired
# on extracted parasitics, and each round is routed again and kept only if
# it gains.

# The repair on routed wires is a procedure of the layout tool's hooks
# (LAYOUT_HOOKS), since OpenROAD has no single command for it.
source $::env(LAYOUT_HOOKS)

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# Cuts carry the platform's via resistances, as sign-off's extraction gives
# them; the technology LEF has none.
foreach {layer ohms} $::env(ROUTED_CUT_RESISTANCE) {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
    utl::error FLW 974 "$layer is no cut layer of the technology"
  }
  $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
umq_repair_routed $::env(ROUTED_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN) \
  $::env(SLICE_SLEW_MARGIN) $::env(RCX_RULES)

# Hold of the shift mode, then the functional constraints again
read_sdc $::env(SLICE_SHIFT_SDC)
set_propagated_clock [all_clocks]
umq_repair_routed $::env(ROUTED_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN) \
  $::env(SLICE_SLEW_MARGIN) $::env(RCX_RULES)
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/5_routed_repair_slack.rpt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/5_routed_repair_slack.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/5_routed_repair_slack.rpt
