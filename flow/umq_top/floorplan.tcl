# =============================================================================
# floorplan.tcl  Slice pairs beside the spine
# =============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Slices by master
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "umq_slice"} {
    dict set slices [$inst getName] $inst
  }
}
if {[dict size $slices] != 8} {
  utl::error FLW 901 "expected eight umq_slice instances, found [dict size $slices]"
}

set master [[dict get $slices u_slice_0] getMaster]
set width  [to_um [$master getWidth]]
set height [to_um [$master getHeight]]

# -----------------------------------------------------------------------------
# Placement grid
# -----------------------------------------------------------------------------
set core     [$block getCoreArea]
set core_llx [to_um [$core xMin]]
set core_lly [to_um [$core yMin]]
set core_urx [to_um [$core xMax]]
set core_ury [to_um [$core yMax]]

set site   [[lindex [$block getRows] 0] getSite]
set site_w [to_um [$site getWidth]]
set row_h  [to_um [$site getHeight]]

# A slice's origin goes on a row boundary that is also an M4 track, so its
# pins meet the top's horizontal tracks.
set m4_ys    [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_y0    [to_um [lindex $m4_ys 0]]
set m4_pitch [to_um [expr {[lindex $m4_ys 1] - [lindex $m4_ys 0]}]]
set y_step   0
for {set n 1} {$n <= 64} {incr n} {
  set tracks [expr {$n * $row_h / $m4_pitch}]
  if {abs($tracks - round($tracks)) < 1e-6} {
    set y_step [expr {$n * $row_h}]
    break
  }
}
if {$y_step == 0} {
  utl::error FLW 900 "no row boundary falls on an M4 track"
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# -----------------------------------------------------------------------------
# Columns and pairs
# -----------------------------------------------------------------------------
# West slices sit flush with the core's west edge and east slices with its
# east edge; the spine is what remains between them.
set west_x [snap_up $core_llx $core_llx $site_w]
set east_x [snap_down [expr {$core_urx - $width}] $core_llx $site_w]
set spine  [expr {$east_x - $west_x - $width}]
if {$spine < 30.0 || $spine > 60.0} {
  utl::error FLW 902 "spine of [format %.2f $spine] um between the slice columns is out of range"
}

# Pair 3 is flush with the north edge and the pairs stack south from it,
# so the south strip below pair 0 takes what is left.
set channel [expr {$::env(SLICE_CHANNEL)}]
set pitch_y [expr {ceil(($height + $channel) / $y_step - 1e-6) * $y_step}]
set grid_origin [expr {ceil($core_lly / $y_step - 1e-6) * $y_step}]
set top_y   [snap_down [expr {$core_ury - $height}] $grid_origin $y_step]
set south_y [expr {$top_y - 3 * $pitch_y}]
set strip   [expr {$south_y - $core_lly}]
if {$pitch_y - $height > 10.0} {
  utl::error FLW 903 "channel of [format %.2f [expr {$pitch_y - $height}]] um exceeds 10 um"
}
if {$strip < 10.0} {
  utl::error FLW 904 "south strip of [format %.2f $strip] um is too short for the pins and the intake"
}

utl::info FLW 905 [format "slice %.3f x %.3f um, spine %.3f um, channel %.3f um, south strip %.3f um" \
  $width $height $spine [expr {$pitch_y - $height}] $strip]

# -----------------------------------------------------------------------------
# Slice placement
# -----------------------------------------------------------------------------
# Slice k sits in pair k/2; even slices are west and mirrored so that their
# pins face the spine, odd slices are east.
for {set k 0} {$k < 8} {incr k} {
  set inst [dict get $slices u_slice_$k]
  set y [expr {$south_y + ($k / 2) * $pitch_y}]
  if {$k % 2 == 0} {
    place_macro -macro_name u_slice_$k -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name u_slice_$k -location [list $east_x $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Spine regions
# -----------------------------------------------------------------------------
# Intake, reply queues, result stage and APB sit next to the pins, in the
# foot of the spine and the middle of the south strip. Each station sits in
# a lane down the middle of the spine, which leaves the lane's sides to the
# buffers of the slice buses. The near station's lane is centred on the
# boundary of pairs 0 and 1. The far station is split: its request side is
# centred on the boundary of pairs 2 and 3, so that requests reach the far
# slices' pins within their input budget, and its reply side is centred at
# mid-spine, because the replies go on to the south queues. The control
# clock gate stays with the request side: its enable takes the replies'
# valid bits from the far pair's top pins as well as the intake's requests,
# and the request side lies between the two. Left free, the placer pulls
# the south logic up the spine and the stations down.
set spine_x0  [expr {$west_x + $width + $::env(MACRO_ROWS_HALO_X)}]
set spine_x1  [expr {$east_x - $::env(MACRO_ROWS_HALO_X)}]
set centre    [expr {($spine_x0 + $spine_x1) / 2.0}]
set reach     [expr {$::env(SOUTH_END_WIDTH) / 2.0}]
set lane      [expr {$::env(STATION_LANE_WIDTH) / 2.0}]
set foot_top  [expr {$south_y + $::env(SOUTH_END_HEIGHT)}]
set strip_top [expr {$south_y - $::env(MACRO_ROWS_HALO_Y)}]
set near_y    [expr {$south_y + $pitch_y - $channel / 2.0}]
set mid_y     [expr {$south_y + 2 * $pitch_y - $channel / 2.0}]
set far_y     [expr {$south_y + 3 * $pitch_y - $channel / 2.0}]
set span      [expr {$::env(STATION_LANE_HEIGHT) / 2.0}]

set regions [dict create \
  south_end [list $::env(SOUTH_END_MODULES) [list \
    [list $spine_x0 $core_lly $spine_x1 $foot_top] \
    [list [expr {$centre - $reach}] $core_lly [expr {$centre + $reach}] $strip_top]]] \
  near_station [list $::env(NEAR_STATION_MODULES) [list \
    [list [expr {$centre - $lane}] [expr {$near_y - $span}] [expr {$centre + $lane}] [expr {$near_y + $span}]]]] \
  far_station [list $::env(FAR_STATION_MODULES) [list \
    [list [expr {$centre - $lane}] [expr {$far_y - $span}] [expr {$centre + $lane}] [expr {$far_y + $span}]]]] \
  far_reply [list {} [list \
    [list [expr {$centre - $lane}] [expr {$mid_y - $span}] [expr {$centre + $lane}] [expr {$mid_y + $span}]]]]]

# Registers keep their module's name, gates mostly do not. A region is
# closed to other cells in placement, so the unnamed gates next to a
# region's named cells join it too, a few levels deep, or they would be
# pushed out and stretch every path through them. A gate joins the region
# that it drives before the one that drives it, because a mux in front of a
# south register that also takes a station's output would otherwise be
# held in the station's lane, and the path would cross the spine twice.
set owner   [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[string first "." $name] < 0} {
    lappend unnamed $inst
    continue
  }
  set top_name [lindex [split $name "."] 0]
  regsub {\[.*} $top_name {} top_name
  set reply_side 0
  foreach pattern $::env(FAR_REPLY_CELLS) {
    if {[string match $pattern $name]} {
      set reply_side 1
    }
  }
  if {$reply_side} {
    dict set owner [$inst getId] far_reply
    continue
  }
  dict for {region entry} $regions {
    if {$top_name in [lindex $entry 0]} {
      dict set owner [$inst getId] $region
    }
  }
}
set named [dict size $owner]

# Fan-out side first, over every level, then the fan-in side. A gate whose
# neighbours on that side lie in two regions stays free, so that the placer
# can put it between them.
foreach side {output input} {
  for {set level 0} {$level < $::env(REGION_DEPTH)} {incr level} {
    set joined {}
    foreach inst $unnamed {
      if {[dict exists $owner [$inst getId]]} continue
      set found {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] != ($side eq "output")} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
          set id [[$other getInst] getId]
          if {[dict exists $owner $id] && [dict get $owner $id] ni $found} {
            lappend found [dict get $owner $id]
          }
        }
      }
      if {[llength $found] == 1} {
        lappend joined [list [$inst getId] [lindex $found 0]]
      }
    }
    foreach pair $joined {
      dict set owner {*}$pair
    }
  }
}

dict for {name entry} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box [lindex $entry 1] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  dict set groups $name [odb::dbGroup_create $region $name]
}
set counts [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $owner [$inst getId]]} {
    set name [dict get $owner [$inst getId]]
    [dict get $groups $name] addInst $inst
    dict incr counts $name
  }
}
utl::info FLW 909 "cells held by region: $counts ($named by module name)"

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# Every signal pin must face the spine and lie on an M4 track.
set spine_west [to_um [[[dict get $slices u_slice_0] getBBox] xMax]]
set spine_east [to_um [[[dict get $slices u_slice_1] getBBox] xMin]]
foreach name [dict keys $slices] {
  set inst [dict get $slices $name]
  set box  [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    if {$pin_x > $spine_west + 1.0 && $pin_x < $spine_east - 1.0} {
      utl::error FLW 906 "pin $name/[[$iterm getMTerm] getName] is inside the spine"
    }
    set facing [expr {abs($pin_x - $spine_west) < 1.0 || abs($pin_x - $spine_east) < 1.0}]
    if {!$facing} {
      utl::error FLW 907 "pin $name/[[$iterm getMTerm] getName] does not face the spine"
    }
    set tracks [expr {($pin_y - $m4_y0) / $m4_pitch}]
    if {abs($tracks - round($tracks)) > 1e-3} {
      utl::error FLW 908 "pin $name/[[$iterm getMTerm] getName] at y [format %.4f $pin_y] is off the M4 tracks"
    }
  }
}
