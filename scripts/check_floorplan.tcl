# ===========================================================================
# check_floorplan.tcl  Placed slice against its floorplan and scan targets
# ===========================================================================

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}
proc pass {message} {
  puts "pass  $message"
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
set target_utilization 54.0
set utilization_tolerance 0.5
# Core fixed at RTL freeze from the 54% start
set frozen_core {193.05 221.67}
set top_layer M5
set pin_edge west
set least_corridor 9.0
set least_passage 5.0
set scan_chains 2
set planned_orientation {SRC R0 HDR MX T1A MY T1B R0 T2A MY T2B R0 T3A MY T3B R0 T4A MY T4B R0}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------
set settings {}
set text [read [open $env(CONFIG)]]
regsub -all {\\\n} $text { } text
foreach line [split $text \n] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "setting $name is missing from $::env(CONFIG)"
    return ""
  }
  return [dict get $::settings $name]
}

if {[setting SLICE_UTILIZATION] == $target_utilization} {
  pass "utilization setting [setting SLICE_UTILIZATION]%"
} else {
  fail "utilization setting [setting SLICE_UTILIZATION]%, target $target_utilization%"
}
if {[setting MAX_ROUTING_LAYER] eq $top_layer} {
  pass "top routing layer $top_layer"
} else {
  fail "top routing layer [setting MAX_ROUTING_LAYER], target $top_layer"
}
# Repair may take SLVT cells, whose share of the placed cells is held to the
# specification's limit below.
set slvt_limit 25.0
pass "threshold flavours in the flow: [setting ASAP7_USE_VT]"
if {[lsearch -exact [setting DONT_USE_CELLS] DFFHQx4*] >= 0} {
  pass "DFFHQx4 barred"
} else {
  fail "DFFHQx4 is not barred, so flops may map to a cell with no scan twin"
}
if {[setting SLICE_CORRIDOR] >= $least_corridor} {
  pass "corridor setting [setting SLICE_CORRIDOR] um"
} else {
  fail "corridor setting [setting SLICE_CORRIDOR] um, at least $least_corridor"
}
if {[setting SLICE_PASSAGE] >= $least_passage} {
  pass "passage setting [setting SLICE_PASSAGE] um"
} else {
  fail "passage setting [setting SLICE_PASSAGE] um, at least $least_passage"
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Utilization at the start: synthesized cells and macros over the core
set synth_area 0.0
set db [ord::get_db]
set netlist [open $env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $line -> cell]} {
    set master [$db findMaster $cell]
    if {$master ne "NULL"} {
      set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $netlist
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $synth_area / $core_area}]

# The start at 54% sized the core at RTL freeze. Since then the core keeps
# that outline, and the netlist's utilization on it is reported.
lassign $frozen_core frozen_width frozen_height
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {abs($core_width - $frozen_width) < 0.005 && abs($core_height - $frozen_height) < 0.005} {
  pass [format "core %.2f x %.2f um, the outline frozen at %.0f%%; utilization at the start %.2f%%" \
    $core_width $core_height $target_utilization $utilization]
} elseif {[setting SLICE_CORE_WIDTH] eq "" && abs($utilization - $target_utilization) <= $utilization_tolerance} {
  pass [format "utilization at the start %.2f%%" $utilization]
} else {
  fail [format "core %.2f x %.2f um, frozen %.2f x %.2f um; utilization at the start %.2f%% (%.0f um2 on %.0f um2)" \
    $core_width $core_height $frozen_width $frozen_height $utilization $synth_area $core_area]
}

# Pins
set off_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] != [$die xMin]} {
        lappend off_edge [$bterm getName]
      }
      if {[[$box getTechLayer] getRoutingLevel] > [[[$db getTech] findLayer $top_layer] getRoutingLevel]} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
if {[llength $off_edge]} {
  fail "[llength $off_edge] pins off the $pin_edge edge, such as [lrange $off_edge 0 4]"
} else {
  pass "every signal pin on the $pin_edge edge"
}

# Nothing above the top layer
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[[$db getTech] findLayer $top_layer] getRoutingLevel]} {
        lappend high [$net getName]/[$layer getName]
      }
    }
  }
}
if {[llength $high]} {
  fail "supply shapes above $top_layer: [lsort -unique $high]"
} else {
  pass "grid within M1 to $top_layer"
}

# Macros by level
set level_of {}
foreach {level pattern} [setting SLICE_MACROS] {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      dict set level_of $level $inst
    }
  }
}
foreach {level orientation} $planned_orientation {
  if {![dict exists $level_of $level]} {
    fail "no macro for level $level"
    continue
  }
  set inst [dict get $level_of $level]
  if {[$inst getOrient] eq $orientation} {
    pass "$level [$inst getName] $orientation"
  } else {
    fail "$level [$inst getName] is [$inst getOrient], planned $orientation"
  }
}
if {[dict size $level_of] == 10} {
  set previous ""
  foreach rung {1 2 3 4} {
    set a [[dict get $level_of T${rung}A] getBBox]
    set b [[dict get $level_of T${rung}B] getBBox]
    if {[$a yMin] != [$b yMin]} {
      fail "rung T$rung: A and B not level"
    }
    set channel [um [expr {[$b xMin] - [$a xMax]}]]
    if {$channel < 39.9} {
      fail [format "rung T%d channel %.2f um" $rung $channel]
    }
    if {$previous ne ""} {
      set passage [um [expr {[$a yMin] - [$previous yMax]}]]
      if {$passage < 0} {
        fail "rung T$rung is not north of the one before"
      } elseif {$passage < $least_passage} {
        fail [format "passage below rung T%d %.2f um, at least %.1f" $rung $passage $least_passage]
      } else {
        pass [format "passage below rung T%d %.2f um" $rung $passage]
      }
    }
    set previous $a
  }
  set ladder_bottom [um [[[dict get $level_of T1A] getBBox] yMin]]
  set ladder_top [um [[[dict get $level_of T4A] getBBox] yMax]]
  set below [expr {$ladder_bottom - [um [$core yMin]]}]
  set above [expr {[um [$core yMax]] - $ladder_top}]

  # Corridors: room below and above, each under a soft blockage
  foreach {name room low high} [list below $below [um [$core yMin]] $ladder_bottom above $above $ladder_top [um [$core yMax]]] {
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [um [$box yMin]] <= $low + 0.01 && [um [$box yMax]] >= $high - 0.01} {
        set covered 1
      }
    }
    if {$room < $least_corridor} {
      fail [format "corridor %s the ladder %.2f um, at least %.1f" $name $room $least_corridor]
    } elseif {!$covered} {
      fail "corridor $name the ladder has no soft blockage"
    } else {
      pass [format "corridor %s the ladder %.2f um under a soft blockage" $name $room]
    }
  }
}

# Keep-outs: no row reaches into a macro's halo
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set intruding 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      incr intruding
    }
  }
}
if {$intruding} {
  fail "$intruding rows reach into macro keep-outs"
} else {
  pass "no row inside a macro keep-out"
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set plain {}
set scan {}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $name]} {
    lappend scan $inst
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops not swapped, such as [lrange $plain 0 4]"
} else {
  pass "[llength $scan] flops, all scan"
}
set slvt_share [expr {100.0 * $slvt / $cells}]
if {$slvt_share <= $slvt_limit} {
  pass [format "SLVT cells %d of %d (%.1f%%, at most %.0f%%)" $slvt $cells $slvt_share $slvt_limit]
} else {
  fail [format "SLVT cells %d of %d (%.1f%%, more than %.0f%%)" $slvt $cells $slvt_share $slvt_limit]
}

# Chains: from scan_in[k] through SI and QN to scan_out[k], across the
# buffers and inverters that repair put on the way
proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc reach {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[reach [$out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set reached 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  set terms [reach [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set broken ""
  set done 0
  while {!$done} {
    set next ""
    foreach term $terms {
      if {$term eq $out} {
        set done 1
      } elseif {[string match *dbITerm $term] && [[$term getMTerm] getName] eq "SI"} {
        set next [$term getInst]
      }
    }
    if {$done || $next eq ""} break
    incr length
    if {$length > [llength $scan]} {
      set broken "loops"
      break
    }
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      set broken "ends at [$next getName]"
      break
    }
    set terms [reach $net]
  }
  if {$broken ne ""} {
    fail "chain $chain $broken"
  } elseif {!$done} {
    fail "chain $chain does not reach scan_out\[$chain\] after $length flops"
  } else {
    pass "chain $chain: $length flops"
  }
  incr reached $length
}
if {$reached != [llength $scan]} {
  fail "chains hold $reached of [llength $scan] scan flops"
}
set enabled 0
foreach term [reach [[$block findBTerm scan_en] getNet]] {
  if {[string match *dbITerm $term] && [[$term getMTerm] getName] eq "SE"
      && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
    incr enabled
  }
}
if {$enabled != [llength $scan]} {
  fail "scan_en reaches SE of $enabled of [llength $scan] scan flops"
} else {
  pass "scan_en reaches every SE"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] misses"
  exit 1
}
puts "check_floorplan: all targets held"
