# =============================================================================
# scan_swap.tcl  Spine flops replaced by muxed scan flops
# =============================================================================

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "scan_en drives no net"
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# SDFH drives QN only, like DFFHQN, so data keeps its polarity and the scan
# path inverts at every stage. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  incr swapped [scan_swap_flop $inst $scan_enable]
}

# -----------------------------------------------------------------------------
# Leftovers
# -----------------------------------------------------------------------------
# Only the reset synchronizers may stay off the chains, because ASAP7's scan
# flops have no asynchronous reset.
set unscanned 0
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set name [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match SDFH* $name] || [string match ICG* $name]} continue
  if {[string match DFFASRHQN* $name] && [regexp {reset_sync|u_reset\.u_sync} [$inst getName]]} {
    incr unscanned
    continue
  }
  utl::error FLW 922 "flop [$inst getName] ($name) has no scan twin"
}

foreach clock {clk pclk} {
  set count($clock) [llength [scan_chain_members $clock]]
}
if {$count(clk) + $count(pclk) != $swapped} {
  utl::error FLW 923 "[expr {$swapped - $count(clk) - $count(pclk)}] scan flops are clocked by neither clk nor pclk"
}
utl::info FLW 924 "scan swap: $swapped flops, $count(clk) on clk, $count(pclk) on pclk, $unscanned reset synchronizer stages left"
