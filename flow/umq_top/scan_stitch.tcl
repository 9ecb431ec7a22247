# =============================================================================
# scan_stitch.tcl  Spine scan chains stitched by location
# =============================================================================

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# A chain runs north up the west half of the spine and back south down the
# east half, so that both of its ends lie near the pins on the south edge.
# The registers behind one clock gate follow one another, and the groups
# follow in the order of their centres: a stage and the next then share
# their clock down to the gate, so the chain's hold needs little padding.
# Registers on the clock port itself take their own places in the order. Each
# synchronizer's second stage follows its own first stage, which then
# drives no register that it does not already drive.
proc chain_order {block members centre} {
  set groups    [dict create]
  set followers [dict create]
  foreach inst $members {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {_sync\.stage2} $name]} {
      dict set followers $name $inst
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$clock getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      dict lappend groups [$clock getName] $inst
    } else {
      dict lappend groups $name $inst
    }
  }

  # Groups by their centres, west half north and east half south
  set west {}
  set east {}
  dict for {key insts} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $insts]}]
    set y [expr {$sum_y / [llength $insts]}]
    if {$x < $centre} {
      lappend west [list $y $key]
    } else {
      lappend east [list $y $key]
    }
  }
  set sequence {}
  foreach entry [lsort -real -index 0 $west] {
    lappend sequence [lindex $entry 1] increasing
  }
  foreach entry [lsort -real -decreasing -index 0 $east] {
    lappend sequence [lindex $entry 1] decreasing
  }

  set ordered {}
  foreach {key direction} $sequence {
    set located [lmap inst [dict get $groups $key] {
      lassign [$inst getLocation] x y
      list $y $x $inst
    }]
    foreach entry [lsort -real -$direction -index 0 $located] {
      set inst [lindex $entry 2]
      lappend ordered $inst
      if {[scan_sync_first_stage $inst]} {
        regsub {_sync\.stage1} [string map {\\ ""} [$inst getName]] {_sync.stage2} second
        if {![dict exists $followers $second]} {
          utl::error FLW 931 "no second stage after [$inst getName]"
        }
        lappend ordered [dict get $followers $second]
        dict unset followers $second
      }
    }
  }
  if {[dict size $followers] > 0} {
    utl::error FLW 932 "second stages without a first: [dict keys $followers]"
  }
  return $ordered
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
# The scan output port is driven by a buffer that synthesis fed from a tie
# cell; the buffer now takes the chain's last stage, and a tie cell left
# without loads is removed.
proc stitch_chain {block chain members} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $block $inst]
  }

  set out_net [port_net $block "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 933 "scan_out\[$chain\] is not driven by a buffer"
  }
  set input [[$driver getInst] findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

set west_edge [[[$block findInst u_slice_0] getBBox] xMax]
set east_edge [[[$block findInst u_slice_1] getBBox] xMin]
set centre    [expr {($west_edge + $east_edge) / 2}]

foreach {chain clock} {16 clk 17 pclk} {
  set members [chain_order $block [scan_chain_members $clock] $centre]
  if {[scan_sync_first_stage [lindex $members end]]} {
    utl::error FLW 934 "chain $chain ends on [[lindex $members end] getName]"
  }
  stitch_chain $block $chain $members
  set length 0
  set last [[lindex $members 0] getLocation]
  foreach inst $members {
    set here [$inst getLocation]
    set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    set last $here
  }
  utl::info FLW 935 [format "scan chain %d (%s): %d flops, %.0f um between stages" \
    $chain $clock [llength $members] [expr {$length / double($dbu)}]]
}
