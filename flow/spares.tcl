# ===========================================================================
# spares.tcl  Spare-cell islands on a regular grid
# ===========================================================================

# Each island holds SPARE_CELLS (pairs of name and master) in one row beside
# its own tie cell, which holds every input low. The islands stand on a grid
# of SPARE_PITCH (x and y, um) from SPARE_ORIGIN, and a point whose island
# finds no free stretch of row within SPARE_REACH um is left out. Gates and
# ties are kept from repair and removal. Flops stay free, since the tree
# builder must be able to take their clock pins.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc spare_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------------------
# Obstructions by row band
# ---------------------------------------------------------------------------
set ::obstructions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend ::obstructions [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                 [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend ::obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } elseif {[$inst isFixed] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    set box [$inst getBBox]
    lappend ::obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {x0 y0 x1 y1} {
  foreach box $::obstructions {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Island contents
# ---------------------------------------------------------------------------
set island_cells {}
set island_width 0
foreach {name master_name} $::env(SPARE_CELLS) {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "spare master $master_name not found"
  }
  lappend island_cells $name $master
  incr island_width [$master getWidth]
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
incr island_width [$tie_master getWidth]

set ::rows [$block getRows]
set ::site_width [[[lindex $::rows 0] getSite] getWidth]
set ::row_height [[[lindex $::rows 0] getSite] getHeight]

# Row, x and orientation of the first free stretch near a point
proc spare_stretch {x y width} {
  set reach [spare_dbu $::env(SPARE_REACH)]
  set best {}
  foreach row $::rows {
    set box [$row getBBox]
    set row_y [$box yMin]
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > $reach} continue
    set origin [lindex [$row getOrigin] 0]
    set start [expr {$origin + (($x - $width / 2 - $origin) / $::site_width) * $::site_width}]
    for {set step 0} {$step * $::site_width <= $reach} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $::site_width}]
        set right [expr {$left + $width}]
        if {$left < [$box xMin] || $right > [$box xMax]} continue
        if {![spare_free $left $row_y $right [expr {$row_y + $::row_height}]]} continue
        set cost [expr {$dy + $step * $::site_width}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $left $row_y [$row getOrient]]
        }
        break
      }
      if {$best ne "" && [lindex $best 0] <= $dy + $step * $::site_width} break
    }
  }
  return [lrange $best 1 end]
}

# ---------------------------------------------------------------------------
# Islands
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
lassign $::env(SPARE_ORIGIN) origin_x origin_y
set prefix $::env(SPARE_PREFIX)
set islands 0
set skipped 0
set cells 0
for {set column 0} {[spare_dbu [expr {$origin_x + $column * $pitch_x}]] < [$core xMax]} {incr column} {
  for {set line 0} {[spare_dbu [expr {$origin_y + $line * $pitch_y}]] < [$core yMax]} {incr line} {
    set x [spare_dbu [expr {$origin_x + $column * $pitch_x}]]
    set y [spare_dbu [expr {$origin_y + $line * $pitch_y}]]
    if {$x < [$core xMin] || $y < [$core yMin]} continue
    set place [spare_stretch $x $y $island_width]
    if {$place eq ""} {
      incr skipped
      continue
    }
    lassign $place left row_y orient

    set island "${prefix}_${column}_${line}"
    set tie [odb::dbInst_create $block $tie_master "${island}_tie"]
    set tie_net [odb::dbNet_create $block "${island}_low"]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {name master} $island_cells {
      set inst [odb::dbInst_create $block $master "${island}_$name"]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [spare_clock_net $inst]
        } else {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }

    foreach inst $members {
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      if {![string match DFF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
      set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
    $tie_net setDoNotTouch 1
    lappend ::obstructions [list [expr {$left - $island_width}] $row_y $left [expr {$row_y + $::row_height}]]
    incr islands
    incr cells [llength $members]
  }
}

global_connect
utl::info FLW 971 "spare islands: $islands placed, $skipped grid points left out, $cells cells"
