# ===========================================================================
# pins.tcl  Slice pins on the spine edge
# ===========================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set layer  [[[ord::get_db] getTech] findLayer $::env(SLICE_PIN_LAYER)]

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------
# Groups run south to north. Every port must fall in one group.
set ports {}
foreach pattern $::env(SLICE_PIN_ORDER) {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && $name ni $ports} {
      lappend group $name
    }
  }
  lappend ports {*}[lsort -dictionary $group]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $ports} {
    error "port [$bterm getName] is in no group of SLICE_PIN_ORDER"
  }
}

# ---------------------------------------------------------------------------
# West edge
# ---------------------------------------------------------------------------
# Pins are spread evenly over the edge, clear of the corners by the margin,
# and snapped to the layer's tracks.
set grid   [$block findTrackGrid $layer]
set tracks [$grid getGridY]
set bottom [expr {[$die yMin] + round($::env(SLICE_MARGIN) * $dbu)}]
set top    [expr {[$die yMax] - round($::env(SLICE_MARGIN) * $dbu)}]
set usable [lmap y $tracks {if {$y < $bottom || $y > $top} continue; set y}]
set count  [llength $ports]
set step   [expr {double([llength $usable] - 1) / ($count - 1)}]

set width  [expr {[$layer getWidth] / double($dbu)}]
set length [expr {4 * $width}]
set index 0
foreach name $ports {
  set y [lindex $usable [expr {int(round($index * $step))}]]
  place_pin -pin_name $name -layer $::env(SLICE_PIN_LAYER) \
    -location [list [expr {[$die xMin] / double($dbu) + $length / 2}] [expr {$y / double($dbu)}]] \
    -pin_size [list $length $width] -force_to_die_boundary
  incr index
}
