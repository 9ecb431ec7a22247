# ===========================================================================
# macros.tcl  Macro column, ladder and corridors of the slice
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ---------------------------------------------------------------------------
# Macros by level
# ---------------------------------------------------------------------------
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set level_of {}
foreach {level pattern} $::env(SLICE_MACROS) {
  set found [lmap inst $macros {
    if {![string match $pattern [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "macro level $level: pattern $pattern matches [llength $found] macros"
  }
  dict set level_of $level [lindex $found 0]
}
if {[dict size $level_of] != [llength $macros]} {
  error "[llength $macros] macros but [dict size $level_of] levels in SLICE_MACROS"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# ---------------------------------------------------------------------------
# Ladder
# ---------------------------------------------------------------------------
# Rungs T1 to T4 stack south to north in walk order. Each rung's A macro is
# mirrored so that its pins face B's across the channel. B stands flush with
# the east edge of the core. The strip keeps its planned width, and the
# channel, which holds the level logic, takes whatever the core has beyond.
# The A column blocks M2 and M4 from the column to the channel, so a passage
# between rungs lets the engine's wires cross it without a detour to the
# corridors.
lassign [macro_size [dict get $level_of T1B]] node_width node_height
lassign [macro_size [dict get $level_of SRC]] src_width src_height
set corridor_rows [expr {int(ceil($::env(SLICE_CORRIDOR) / $row_height - 1e-6))}]
set passage_rows [expr {int(ceil($::env(SLICE_PASSAGE) / $row_height - 1e-6))}]
set rung_pitch [expr {$node_height + $passage_rows * $row_height}]
set ladder_base [expr {$core_bottom + $corridor_rows * $row_height}]
set b_left [expr {$core_right - $node_width}]
set a_left [expr {$core_left + $::env(SLICE_STRIP) + $src_width + $::env(SLICE_GAP)}]
if {$b_left - $a_left - $node_width < $::env(SLICE_CHANNEL)} {
  error [format "ladder channel %.2f um, narrower than %s" \
    [expr {$b_left - $a_left - $node_width}] $::env(SLICE_CHANNEL)]
}

foreach rung {1 2 3 4} {
  set y [expr {$ladder_base + ($rung - 1) * $rung_pitch}]
  place_macro -macro_name [[dict get $level_of T${rung}A] getName] \
    -location [list $a_left $y] -orientation MY
  place_macro -macro_name [[dict get $level_of T${rung}B] getName] \
    -location [list $b_left $y] -orientation R0
}
set ladder_top [expr {$ladder_base + 3 * $rung_pitch + $node_height}]

# ---------------------------------------------------------------------------
# Column
# ---------------------------------------------------------------------------
# SRC at the south and HDR at the north, pins west toward the strip, level
# with the first and the last rung. HDR is flipped north to south, which
# brings its address pins down toward the engine's logic and its read data
# up. The SRAM clock is early, so the address paths are the tighter ones.
lassign [macro_size [dict get $level_of HDR]] hdr_width hdr_height
set column_left [expr {$a_left - $::env(SLICE_GAP) - $src_width}]
place_macro -macro_name [[dict get $level_of SRC] getName] \
  -location [list $column_left $ladder_base] -orientation R0
place_macro -macro_name [[dict get $level_of HDR] getName] \
  -location [list $column_left [expr {$ladder_top - $hdr_height}]] -orientation MX

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Corridors
# ---------------------------------------------------------------------------
# Soft blockages keep cells out of the strips below and above the column and
# the ladder's west column, so that the walk's wires from SRC into T1 and
# from T4 into HDR cross there on M2 and M4.
set ladder_bottom [[[dict get $level_of T1A] getBBox] yMin]
set ladder_top    [[[dict get $level_of T4A] getBBox] yMax]
set corridor_left  [[[dict get $level_of SRC] getBBox] xMin]
set corridor_right [expr {[[[dict get $level_of T1A] getBBox] xMax] + round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach {bottom top} [list [$core yMin] $ladder_bottom $ladder_top [$core yMax]] {
  set blockage [odb::dbBlockage_create $block $corridor_left $bottom $corridor_right $top]
  $blockage setSoft
}

# ---------------------------------------------------------------------------
# Legality
# ---------------------------------------------------------------------------
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "macro [$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
