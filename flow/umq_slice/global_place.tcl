# ===========================================================================
# global_place.tcl  Scan chains stitched by location
# ===========================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# Flops are taken in bands of 40 rows, west to east in even bands and back in
# odd ones, and the snake is cut into equal chains.
set band [expr {40 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]

set chains $::env(SLICE_SCAN_CHAINS)
set total  [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set members [lmap entry [lrange $flops $first $last] {lindex $entry 3}]

  # No chain ends on the first stage of a synchronizer.
  if {[string match *stage1* [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # The scan output leaves its tie cell for the chain's last flop.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    $bterm disconnect
    odb::dbNet_destroy $old
  }
  # The last flop's output also feeds its own logic, so the chain reaches
  # its port through a buffer of its own, which port buffering would not
  # give it (sign-off electrical, slice run 24).
  set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  set net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $net
  $bterm connect $net
  lassign [[lindex $members end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Scan chain $chain: [llength $members] flops"
}

# The new buffers take the supply rules of the grid.
global_connect

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Spare flops hang on the root gate's clock, as every register does.
proc spare_clock_net {inst} {
  set block [ord::get_db_block]
  set clock [[$block findBTerm clk] getNet]
  foreach iterm [$clock getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
  utl::error FLW 972 "no root clock gate on [$clock getName]"
}
source $::env(SPARE_TCL)
