# ===========================================================================
# floorplan.tcl  Slice outline from the synthesized area
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# ---------------------------------------------------------------------------
# Synthesized area
# ---------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set total_area [expr {$cell_area + $macro_area}]

# ---------------------------------------------------------------------------
# Height from the ladder
# ---------------------------------------------------------------------------
# Four rungs of node macros between a corridor below and one above, each
# corridor rounded up to whole rows, with a passage between rungs.
set node [[ord::get_db] findMaster fakeram7_64x256]
set rung_height [expr {double([$node getHeight]) / $dbu}]
set corridor_rows [expr {int(ceil($::env(SLICE_CORRIDOR) / $row_height - 1e-6))}]
set passage_rows [expr {int(ceil($::env(SLICE_PASSAGE) / $row_height - 1e-6))}]
set ladder_base [expr {$corridor_rows * $row_height}]
set ladder_height [expr {4 * $rung_height + 3 * $passage_rows * $row_height}]
set core_height [expr {$row_height * ceil(($ladder_base + $ladder_height + $::env(SLICE_CORRIDOR)) / $row_height - 1e-6)}]

# ---------------------------------------------------------------------------
# Width from the utilization
# ---------------------------------------------------------------------------
# The frozen outline keeps its width once it is set; the width that the
# utilization gives is then only reported.
set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set sized_width [expr {$total_area / $utilization / $core_height}]
set sized_width [expr {$site_width * ceil($sized_width / $site_width - 1e-6)}]
if {[info exists ::env(SLICE_CORE_WIDTH)] && $::env(SLICE_CORE_WIDTH) ne ""} {
  set core_width $::env(SLICE_CORE_WIDTH)
  puts [format "Slice core width %.2f um (frozen); %.0f%% utilization would give %.2f um" \
    $core_width $::env(SLICE_UTILIZATION) $sized_width]
} else {
  set core_width $sized_width
}

set header [[ord::get_db] findMaster fakeram_256x128]
set node_width [expr {double([$node getWidth]) / $dbu}]
set needed [expr {$::env(SLICE_STRIP) + 3 * $node_width + $::env(SLICE_GAP) + $::env(SLICE_CHANNEL)}]
if {$core_width < $needed} {
  error [format "%.0f um2 at %s%% gives a core %.2f um wide, and the macro arrangement needs %.2f" \
    $total_area $::env(SLICE_UTILIZATION) $core_width $needed]
}

set margin $::env(SLICE_MARGIN)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Slice area: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * $total_area / ($core_width * $core_height)}]]
