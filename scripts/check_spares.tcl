# ===========================================================================
# check_spares.tcl  Spare-cell islands against their grid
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
# Settings of the level's layout
# ---------------------------------------------------------------------------
set settings {}
set text [read [open $env(CONFIG)]]
regsub -all {\\\n} $text { } text
foreach line [split $text \n] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [regsub -all {\s+} [string trim $value] " "]
  }
}
foreach name {SPARE_PREFIX SPARE_PITCH SPARE_ORIGIN SPARE_REACH SPARE_TIE SPARE_CELLS} {
  if {![dict exists $settings $name]} {
    puts "FAIL  setting $name is missing from $env(CONFIG)"
    exit 1
  }
}
set prefix [dict get $settings SPARE_PREFIX]
lassign [dict get $settings SPARE_PITCH] pitch_x pitch_y
lassign [dict get $settings SPARE_ORIGIN] origin_x origin_y
set reach [dict get $settings SPARE_REACH]
set tie_master [dict get $settings SPARE_TIE]
set cell_masters [dict create {*}[dict get $settings SPARE_CELLS]]

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Islands by grid point
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${prefix}_(\\d+)_(\\d+)_(.+)\$" [$inst getName] -> column line member]} {
    dict set islands "$column $line" $member $inst
  }
}

# ---------------------------------------------------------------------------
# Grid points that must hold an island
# ---------------------------------------------------------------------------
# A point needs an island when a stretch of row as wide as the island, clear
# of macros, their halos, blockages and fixed cells, starts within the reach
# of the island's place centred on the point, on a row within that reach.
set width [[[ord::get_db] findMaster $tie_master] getWidth]
dict for {member master} $cell_masters {
  incr width [[[ord::get_db] findMaster $master] getWidth]
}
set obstructions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "${prefix}_*" [$inst getName]]} continue
  if {[$master isBlock] || [$inst isFixed] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend obstructions [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                 [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free stretches of each row
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach obstruction $obstructions {
    lassign $obstruction x0 y0 x1 y1
    if {$y0 < [$box yMax] && [$box yMin] < $y1 && $x0 < [$box xMax] && [$box xMin] < $x1} {
      lappend taken [list $x0 $x1]
    }
  }
  set free {}
  set start [$box xMin]
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval x0 x1
    if {$x0 > $start} {
      lappend free [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$box xMax]} {
    lappend free [list $start [$box xMax]]
  }
  lappend stretches [list [expr {([$box yMin] + [$box yMax]) / 2}] $free]
}

proc needs_island {x y} {
  set reach [dbu $::reach]
  set low [expr {$x - $::width / 2 - $reach}]
  set high [expr {$x - $::width / 2 + $reach}]
  foreach entry $::stretches {
    lassign $entry centre free
    if {abs($centre - $y) > $reach} continue
    foreach interval $free {
      lassign $interval a b
      if {$b - $a >= $::width && max($a, $low) <= min($b - $::width, $high)} {
        return 1
      }
    }
  }
  return 0
}

set core [$block getCoreArea]
set needed 0
set missing {}
set far {}
for {set column 0} {[dbu [expr {$origin_x + $column * $pitch_x}]] < [$core xMax]} {incr column} {
  for {set line 0} {[dbu [expr {$origin_y + $line * $pitch_y}]] < [$core yMax]} {incr line} {
    set x [dbu [expr {$origin_x + $column * $pitch_x}]]
    set y [dbu [expr {$origin_y + $line * $pitch_y}]]
    if {[needs_island $x $y]} {
      incr needed
      if {![dict exists $islands "$column $line"]} {
        lappend missing "$column $line"
        continue
      }
    }
    if {[dict exists $islands "$column $line"]} {
      set xs {}
      set ys {}
      dict for {member inst} [dict get $islands "$column $line"] {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      if {abs($centre_x - $x) > [dbu [expr {$reach + 0.5}]] || abs($centre_y - $y) > [dbu [expr {$reach + 0.5}]]
          || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $width} {
        lappend far "$column $line"
      }
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] of $needed grid points that need an island have none, such as [lrange $missing 0 4]"
} else {
  pass "[dict size $islands] islands, every one of the $needed clear grid points holds one"
}
if {[llength $far]} {
  fail "[llength $far] islands off their grid point or spread out, such as [lrange $far 0 2]"
} else {
  pass "every island in one stretch within $reach um of its grid point"
}

# ---------------------------------------------------------------------------
# Contents and ties
# ---------------------------------------------------------------------------
set bad {}
set cells 0
dict for {point members} $islands {
  set tie [expr {[dict exists $members tie] ? [dict get $members tie] : ""}]
  if {$tie eq "" || [[$tie getMaster] getName] ne $tie_master} {
    lappend bad "island $point has no $tie_master"
    continue
  }
  set low [[$tie findITerm L] getNet]
  dict for {member master} $cell_masters {
    if {![dict exists $members $member]} {
      lappend bad "island $point has no $member"
      continue
    }
    set inst [dict get $members $member]
    incr cells
    if {[[$inst getMaster] getName] ne $master} {
      lappend bad "[$inst getName] is [[$inst getMaster] getName], planned $master"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        if {$low eq "NULL" || [$iterm getNet] ne $low} {
          lappend bad "[$inst getName]/[[$iterm getMTerm] getName] not tied low"
        }
      } elseif {[$iterm isInputSignal]} {
        if {[$iterm getNet] eq "NULL"} {
          lappend bad "[$inst getName]/CLK open"
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} {
          lappend bad "[$inst getName]/[[$iterm getMTerm] getName] drives a load"
        }
      }
    }
  }
}
if {[llength $bad]} {
  fail "[llength $bad] island faults, such as [lrange $bad 0 4]"
} else {
  pass "$cells spare cells and [dict size $islands] ties in [dict size $islands] islands, the planned mix, inputs tied low, outputs open"
}

# ---------------------------------------------------------------------------
# Unmoved since placement
# ---------------------------------------------------------------------------
if {[info exists env(REFERENCE)]} {
  set placed [dict create]
  set text [read [open $env(REFERENCE)]]
  foreach {all name x y} [regexp -all -inline "\n\\s*- (${prefix}_\\S+) \\S+ \\+ \\w+ \\( (-?\\d+) (-?\\d+) \\)" $text] {
    dict set placed $name [list $x $y]
  }
  set moved {}
  set gone 0
  dict for {point members} $islands {
    dict for {member inst} $members {
      set name [$inst getName]
      if {![dict exists $placed $name]} {
        incr gone
        continue
      }
      if {[$inst getLocation] ne [dict get $placed $name]} {
        lappend moved $name
      }
    }
  }
  set expected [dict size $placed]
  set found [expr {$cells + [dict size $islands]}]
  if {[llength $moved] || $gone || $expected != $found} {
    fail "[llength $moved] spare cells moved since $env(REFERENCE), $gone new, $found here against $expected there, such as [lrange $moved 0 4]"
  } else {
    pass "$found spare cells where placement put them"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {[llength $failures]} {
  puts "check_spares: [llength $failures] misses"
  exit 1
}
puts "check_spares: all pass"
exit 0
