# =============================================================================
# cts.tcl  Clock trunk up the spine, taps and gated trees
# =============================================================================

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Wires of the trees below the taps are estimated on M5; the trunk is priced
# by the layers it is held to.
set_wire_rc -clock -layer M5

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A new cell drives a net of its own name with _net added: a net that bears
# an instance's name breaks the annotation of parasitics at sign-off.
proc add_clock_cell {name master x y input} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrigin [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# Clock pins of registers and slices below a net
proc tree_sinks {net} {
  set sinks {}
  set nets  [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# Latency of a tap: mean arrival at its registers, or for a slice pair the
# arrival at its pins plus the slices' own insertion
proc tap_latency {tap} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach pin [tree_sinks [$block findNet clk_tap_${tap}_net]] {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      set arrival [expr {$arrival + $::env(SLICE_INSERTION)}]
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 963 "clock tap $tap reaches no register"
  }
  return [expr {$sum / $count}]
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# A tap for each slice pair at the height of its clock pins, and one at the
# centre of each spine region: the foot of the spine, the near station's
# lane, and the far station's reply and request lanes, as the floorplan
# draws them. The trunk climbs beside the station lanes from the root at
# the clk pin and feeds the taps in turn.
set west_edge [to_um [[[$block findInst u_slice_0] getBBox] xMax]]
set east_edge [to_um [[[$block findInst u_slice_1] getBBox] xMin]]
set centre    [expr {($west_edge + $east_edge) / 2.0}]
set trunk_x   [expr {($centre + $::env(STATION_LANE_WIDTH) / 2.0 + $east_edge) / 2.0}]

set core_y  [to_um [[$block getCoreArea] yMin]]
set south_y [to_um [[[$block findInst u_slice_0] getBBox] yMin]]
set pitch_y [expr {[to_um [[[$block findInst u_slice_2] getBBox] yMin]] - $south_y}]
set channel [expr {$pitch_y - [to_um [[[$block findInst u_slice_0] getBBox] dy]]}]

set tap_sites [dict create \
  south   [expr {($core_y + $south_y + $::env(SOUTH_END_HEIGHT)) / 2.0}] \
  near    [expr {$south_y + $pitch_y - $channel / 2.0}] \
  far_rsp [expr {$south_y + 2 * $pitch_y - $channel / 2.0}] \
  far_req [expr {$south_y + 3 * $pitch_y - $channel / 2.0}]]
set region_taps [dict keys $tap_sites]
for {set pair 0} {$pair < 4} {incr pair} {
  set pin_box [[[$block findInst u_slice_[expr {2 * $pair}]] findITerm clk] getBBox]
  dict set tap_sites pair$pair [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
}

# Every sink of the clock port goes to the tap of its pair or region, by
# the module that it belongs to
proc sink_tap {name} {
  if {[regexp {^u_slice_(\d)$} $name -> slice]} {
    return pair[expr {$slice / 2}]
  }
  foreach module $::env(NEAR_STATION_MODULES) {
    if {[string match $module.* $name]} {
      return near
    }
  }
  foreach module $::env(FAR_STATION_MODULES) {
    if {[string match $module.* $name]} {
      foreach pattern $::env(FAR_REPLY_CELLS) {
        if {[string match $pattern $name]} {
          return far_rsp
        }
      }
      return far_req
    }
  }
  return south
}

set clk_net [[$block findBTerm clk] getNet]
set members [dict create]
# Spare flops take the region tap nearest to them.
proc spare_tap {inst tap_sites region_taps} {
  set y [to_um [lindex [$inst getLocation] 1]]
  set nearest [lindex $region_taps 0]
  foreach tap $region_taps {
    if {abs([dict get $tap_sites $tap] - $y) < abs([dict get $tap_sites $nearest] - $y)} {
      set nearest $tap
    }
  }
  return $nearest
}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match $::env(SPARE_PREFIX)_* [$inst getName]]} {
    dict lappend members [spare_tap $inst $tap_sites $region_taps] $iterm
  } else {
    dict lappend members [sink_tap [string map {\\ ""} [$inst getName]]] $iterm
  }
}
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# The root sits at the pin and feeds the south end's tap and the trunk. The
# trunk is a chain of inverters, one at the height of each further tap, with
# repeaters where taps lie far apart. A tap's driver is a small buffer or
# inverter, so that every tap passes the clock uninverted and loads the
# trunk little.
set port_box [[$block findBTerm clk] getBBox]
set port_x   [to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root [add_clock_cell clk_root $::env(CLOCK_ROOT_CELL) $port_x $core_y $clk_net]
add_clock_cell clk_tap_south $::env(CLOCK_TAP_BUFFER) $centre [dict get $tap_sites south] $root

set trunk_nets [list $root]
set node       $root
set node_y     $core_y
set inverted   0
set index      0
foreach {tap y} [lsort -stride 2 -index 1 -real [dict remove $tap_sites south]] {
  while {$y - $node_y > $::env(CLOCK_TRUNK_STEP)} {
    set node_y [expr {$node_y + $::env(CLOCK_TRUNK_STEP)}]
    set node [add_clock_cell clk_trunk_$index $::env(CLOCK_TRUNK_CELL) $trunk_x $node_y $node]
    set inverted [expr {!$inverted}]
    lappend trunk_nets $node
    incr index
  }
  set node [add_clock_cell clk_trunk_$index $::env(CLOCK_TRUNK_CELL) $trunk_x $y $node]
  set inverted [expr {!$inverted}]
  set node_y $y
  lappend trunk_nets $node
  incr index
  set cell [expr {$inverted ? $::env(CLOCK_TAP_INVERTER) : $::env(CLOCK_TAP_BUFFER)}]
  add_clock_cell clk_tap_$tap $cell $centre $y $node
}

dict for {tap iterms} $members {
  set net [[[$block findInst clk_tap_$tap] findITerm Y] getNet]
  foreach iterm $iterms {
    $iterm connect $net
  }
  utl::info FLW 960 "clock tap $tap: [llength $iterms] sinks"
}

# The trunk is held to the upper layers at twice their spacing. Wider
# wires there are written as taper by the router, since the cuts below them
# would have to be as wide, so the rule keeps the default width.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
source $::env(LAYOUT_HOOKS)
foreach net $trunk_nets {
  umq_hold_net_layers M6-M7 [list [$net getName]]
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# -----------------------------------------------------------------------------
# Gated trees
# -----------------------------------------------------------------------------
# A clock gate whose registers lie far from it is moved to the centre of
# their box, where later placement legalizes it. Its clock then arrives
# close to their own, and its enable check keeps the period: in run R28 the
# far station's control gate stood 109 um from its registers behind a
# driver, its clock came 360 ps before theirs, and its enable missed setup
# by 119 ps at SS.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  set net    [$output getNet]
  if {$net eq "NULL"} continue
  set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  lassign [$inst getLocation] gate_x gate_y
  set offset [to_um [expr {abs(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - $gate_x)
                         + abs(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - $gate_y)}]]
  if {$offset > $::env(CLOCK_GATE_REACH)} {
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    utl::info FLW 961 [format "clock gate %s: moved %.0f um to its registers" [$inst getName] $offset]
  }
  lappend gated_nets [$net getName]
}
global_connect

# The gated trees come first, so that the taps' trees are balanced with the
# delay behind each gate.
clock_tree_synthesis -clk_nets $gated_nets
set tap_nets [lmap tap $region_taps {
  [[[$block findInst clk_tap_$tap] findITerm Y] getNet] getName
}]
clock_tree_synthesis -clk_nets [concat $tap_nets [[[$block findBTerm pclk] getNet] getName]]

# -----------------------------------------------------------------------------
# Latency
# -----------------------------------------------------------------------------
# The trunk reaches each tap later the further north it lies. Every region
# and the listed slice pairs are delayed to the latest of them by buffers
# between the tap's driver and its tree; the pairs left out run later than
# the spine by the rest of the trunk.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set balanced [concat $region_taps [lmap pair $::env(CLOCK_BALANCED_PAIRS) {string cat pair $pair}]]
set natural  [dict create]
foreach tap [dict keys $tap_sites] {
  dict set natural $tap [tap_latency $tap]
}
set target [tcl::mathfunc::max {*}[lmap tap $balanced {dict get $natural $tap}]]

# The trunk keeps the load that it was measured with
proc pad_tap {tap count} {
  set block [ord::get_db_block]
  set tree  [$block findNet clk_tap_${tap}_net]
  foreach iterm [$tree getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set inst  [$output getInst]
  lassign [$inst getLocation] x y
  set first 0
  while {[$block findInst clk_pad_${tap}_$first] ne "NULL"} {
    incr first
  }
  set net [odb::dbNet_create $block clk_pad_${tap}_${first}_in]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  for {set index $first} {$index < $first + $count} {incr index} {
    set net [add_clock_cell clk_pad_${tap}_$index $::env(CLOCK_PAD_CELL) [to_um $x] [to_um $y] $net]
  }
  set last [[$block findInst clk_pad_${tap}_[expr {$first + $count - 1}]] findITerm Y]
  $last disconnect
  odb::dbNet_destroy $net
  $last connect $tree
}

# Two rounds: the first stays short of the target by the nominal step, the
# second closes the rest by the step that the first round measured.
set step [dict create]
foreach tap $balanced {
  dict set step $tap $::env(CLOCK_PAD_STEP)
}
foreach round {1 2} {
  set added [dict create]
  foreach tap $balanced {
    set before [tap_latency $tap]
    set count [expr {($target - $before) / [dict get $step $tap]}]
    set count [expr {$round == 1 ? int(floor($count)) : int(floor($count + 0.5))}]
    if {$count > 0} {
      pad_tap $tap $count
      dict set added $tap [list $count $before]
    }
  }
  if {[dict size $added] == 0} break
  global_connect
  estimate_parasitics -placement
  dict for {tap entry} $added {
    lassign $entry count before
    dict set step $tap [expr {max(5.0, ([tap_latency $tap] - $before) / $count)}]
  }
}

foreach tap [lsort [dict keys $tap_sites]] {
  utl::info FLW 962 [format "clock tap %-8s latency %6.1f ps (%6.1f before padding, target %6.1f)" \
    $tap [tap_latency $tap] [dict get $natural $tap] $target]
}

# Later repairs keep the trunk, taps and padding as built
foreach inst [$block getInsts] {
  if {[regexp {^clk_(root|trunk|tap|pad)} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
