# ===========================================================================
# cts_post.tcl  SRAM clock join, constraints again and repair
# ===========================================================================

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ---------------------------------------------------------------------------
# Leaf buffers
# ---------------------------------------------------------------------------
# A leaf buffer drives register clock pins. Its own input net lies one level
# above the leaves.
set leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set leaf [$driver getInst]
        dict set leaves [$leaf getName] $leaf
      }
    }
  }
}
puts "leaf buffers: [dict size $leaves]"

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ---------------------------------------------------------------------------
# SRAM clock join
# ---------------------------------------------------------------------------
# Each macro gets a clock buffer of its own, fed from the net
# SLICE_SRAM_CLOCK_LEVELS above the leaf buffer nearest to it, so the macros
# are clocked early. Addresses and write data launched from the flops then
# meet the macros' hold time without a delay chain on each input. The buffer
# adds only its input pin to the branch, which keeps the branch balanced.
set levels  $::env(SLICE_SRAM_CLOCK_LEVELS)
set master  [[ord::get_db] findMaster $::env(SLICE_SRAM_CLOCK_BUFFER)]
set index   0
foreach name $::sram_clock_pins {
  set sram  [$block findInst $name]
  set pin   [$sram findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 0
  dict for {leaf_name leaf} $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [input_net $best]
  for {set level 1} {$level < $levels} {incr level} {
    set upper [driver_inst $net]
    if {$upper eq "NULL" || ![string match clkbuf* [$upper getName]]} {
      break
    }
    set net [input_net $upper]
  }

  set buffer    [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set sram_net  [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts [format "%-40s from %-28s %.1f um from leaf %s" $name [$net getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [$best getName]]
  incr index
}
global_connect

source $::env(SLICE_SCAN_REORDER)

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------
# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_checks -path_delay min_max -through [get_pins -of_objects \
  [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"] \
  -format full_clock_expanded -digits 1 > $reports/4_cts_sram_clock.rpt

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/4_cts_slack.rpt
report_tns -digits 1 >> $reports/4_cts_slack.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_slack.rpt
