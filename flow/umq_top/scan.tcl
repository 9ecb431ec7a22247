# =============================================================================
# scan.tcl  Scan procedures shared by swap and stitch
# =============================================================================

# The clock port behind a register, through the clock gates between them
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# A plain flop replaced by the scan flop of the same drive and threshold
proc scan_swap_flop {inst scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    return 0
  }
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan eq "NULL"} {
    utl::error FLW 920 "no scan flop for $name"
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
  return 1
}

# Scan flops of one chain, by the clock port that reaches them
proc scan_chain_members {clock} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[scan_clock_root $inst] eq $clock} {
      lappend members $inst
    }
  }
  return $members
}

# A synchronizer's first stage may hold a metastable value, so it never
# drives a scan output.
proc scan_sync_first_stage {inst} {
  return [regexp {_sync\.stage1} [string map {\\ ""} [$inst getName]]]
}
