# ===========================================================================
# global_route.tcl  Slew repair after timing repair
# ===========================================================================

# Timing repair at global routing sizes down cells after the flow's last
# design repair, the scan enable tree among them, which the functional
# constraints hold at 0 and design repair then passes over. Design repair
# runs once more with that hold lifted and with a margin, since extracted
# slews read a few percent above the global-route estimate. The guides are
# written again for the nets it changed.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin $::env(SLICE_SLEW_MARGIN) -cap_margin $::env(SLICE_SLEW_MARGIN)
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
