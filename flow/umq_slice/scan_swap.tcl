# ===========================================================================
# scan_swap.tcl  Plain flops replaced by muxed scan flops
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same threshold. Both drive QN only, so the
# data polarity is unchanged; the scan path inverts at every stage. SI stays
# open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    continue
  }
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan eq "NULL"} {
    error "no scan flop for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# ---------------------------------------------------------------------------
# Leftovers
# ---------------------------------------------------------------------------
# Every other sequential cell would stay off the chains.
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set name [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match SDFH* $name] || [string match ICG* $name]} {
    continue
  }
  error "flop [$inst getName] ($name) has no scan twin"
}
puts "Scan swap: $swapped flops"
