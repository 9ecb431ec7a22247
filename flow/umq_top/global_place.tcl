# ===========================================================================
# global_place.tcl  Spare-cell islands of the top
# ===========================================================================

# Spare flops hang on the core clock; the tree step hands each one to the
# region tap nearest to it.
proc spare_clock_net {inst} {
  return [[[ord::get_db_block] findBTerm clk] getNet]
}
source $::env(SPARE_TCL)
