# =============================================================================
# layout_hooks.tcl  Layout steps that take the layout tool's own commands
# =============================================================================
# The layout scripts in flow/ keep to OpenROAD's commands. The two steps below
# have no OpenROAD command, so they are written here as procedures, and the
# scripts call them by these names. Another layout tool replaces this file.
#
# This file is laypnr's: repair_routed_timing and set_net_routing are its
# own commands (laypnr 0.25.0, `help NAME` in a script).

# Holds each net of NETS to the routing layers LAYERS (such as M6-M7).
proc umq_hold_net_layers {layers nets} {
  foreach net $nets {
    set_net_routing -layers $layers $net
  }
}

# Repairs setup, hold and limits on extracted parasitics of the routed
# design, routes each round again and keeps it where it gains anything:
# at the end of a narrow miss it also shortens late nets and moves the
# clocks of late registers.
#   setup_margin, hold_margin  slack to aim for, in the SDC's time unit
#   slew_margin                repair_design's -slew_margin, in percent
#   rules                      the extraction rules file
proc umq_repair_routed {setup_margin hold_margin slew_margin rules} {
  repair_routed_timing -all_gains \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -design_args  [list -slew_margin $slew_margin] \
    -extract_args [list -ext_model_file $rules]
}
