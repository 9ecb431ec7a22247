# =============================================================================
# spine_buses.tcl  Spine bus layers and delay cells
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc register_cell {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc logic_cell {inst} {
  return [expr {![[$inst getMaster] isBlock] && ![register_cell $inst]}]
}

proc data_net {iterm} {
  if {[[$iterm getMTerm] getName] in {CLK GCLK clk}} {
    return NULL
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return NULL
  }
  return $net
}

# -----------------------------------------------------------------------------
# Bus nets
# -----------------------------------------------------------------------------
# The stations are every signal pin of a slice and every register of the two
# stations, as the spine specification places them. Their nets are followed
# through buffers and logic, forward from outputs and backward from inputs,
# up to the next register, slice or port, which reaches the south registers
# of each bus. The depth bound is that of the bus plan's own check.
proc trace_bus_nets {} {
  set block [ord::get_db_block]
  set station_modules [concat $::env(NEAR_STATION_MODULES) $::env(FAR_STATION_MODULES)]
  set queue {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![[$inst getMaster] isBlock]} {
      if {![register_cell $inst]} continue
      set in_station 0
      foreach module $station_modules {
        if {[string match $module.* $name]} {
          set in_station 1
        }
      }
      if {!$in_station} continue
    }
    foreach iterm [$inst getITerms] {
      set net [data_net $iterm]
      if {$net eq "NULL"} continue
      lappend queue [list $net [expr {[$iterm isOutputSignal] ? "forward" : "backward"}] 0]
    }
  }

  set trace_depth 48
  set traced [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue end] net direction depth
    set queue [lrange $queue 0 end-1]
    set key "[$net getId] $direction"
    if {[dict exists $traced $key] || $depth > $trace_depth} continue
    dict set traced $key $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![logic_cell $inst]} continue
      if {$direction eq "forward" ? [$iterm isOutputSignal] : ![$iterm isOutputSignal]} continue
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] != ($direction eq "forward")} continue
        set next [data_net $other]
        if {$next ne "NULL"} {
          lappend queue [list $next $direction [expr {$depth + 1}]]
        }
      }
    }
  }
  set nets [dict create]
  dict for {key net} $traced {
    dict set nets [$net getId] $net
  }
  return $nets
}

proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    return 0
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# -----------------------------------------------------------------------------
# Delay cells
# -----------------------------------------------------------------------------
# A buffer between two short bus nets drives no wire and serves hold alone.
# The repairs of the global route stage left up to nine of them in a row on
# slice replies and status reports whose hold slack was still 102 ps at FF
# (run B2), so each is removed where the hold slack behind it exceeds the
# hold margin by BUS_HOLD_GUARD times its delay at the fast corner, which
# covers its longer delay at SS. Buffers kept as placed stay.
global_route -start_incremental
estimate_parasitics -placement
set delay_cells {}
dict for {id net} [trace_bus_nets] {
  if {[pin_span $net] > $::env(BUS_DELAY_CELL_SPAN) * $dbu} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set input [[$inst findITerm A] getNet]
    if {[pin_span $input] <= $::env(BUS_DELAY_CELL_SPAN) * $dbu} {
      lappend delay_cells [$inst getName]
    }
  }
}

set removed 0
foreach name $delay_cells {
  # An argument that names no cell would have every buffer removed
  if {[llength [get_cells -quiet $name]] != 1} continue

  # Unconstrained paths report no finite slack and are left alone
  set output [get_pins $name/Y]
  set input  [get_pins $name/A]
  if {[catch {
    set slack [get_property $output slack_min]
    set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    set spare [expr {$slack - $::env(BUS_HOLD_GUARD) * $delay - $::env(HOLD_SLACK_MARGIN)}]
  }]} continue
  if {$spare < 0} continue
  remove_buffers $name
  incr removed
}
if {[llength [get_cells -quiet clk_root]] != 1} {
  utl::error FLW 984 "the clock tree lost its root while delay cells were removed"
}
utl::info FLW 983 "spine buses: $removed of [llength $delay_cells] delay cells removed"

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# A net whose pins lie closer than BUS_LAYER_SPAN in both directions cannot
# carry a long run, and is left free for the lower layers. The span is kept
# under the plan's long run, because the router's detours can reach past
# the pins' box.
source $::env(LAYOUT_HOOKS)

set bus_nets [trace_bus_nets]
set held {}
dict for {id net} $bus_nets {
  if {[pin_span $net] >= $::env(BUS_LAYER_SPAN) * $dbu} {
    lappend held [$net getName]
  }
}
if {[llength $held] == 0} {
  utl::error FLW 981 "no spine bus net spans $::env(BUS_LAYER_SPAN) um"
}

umq_hold_net_layers $::env(BUS_LAYERS) $held
utl::info FLW 980 [format "spine buses: %d nets traced, %d held to %s" \
  [dict size $bus_nets] [llength $held] $::env(BUS_LAYERS)]

# -----------------------------------------------------------------------------
# Global route again
# -----------------------------------------------------------------------------
# The buses are held, and their delay cells removed, after the repairs of
# the global route stage, and the nets that changed are routed globally
# again. Held ahead of the first routing, the buses filled M7 in the clock
# trunk's column, the router put the trunk on M3 there (detailed routing
# later kept it on M6 and M7), and the repairs padded hold for a clock 51 ps
# later at FF than the one built: 1,700 more hold buffers in run B1. Routing
# only the changed nets again left 7,023 tracks over the derated capacity
# where routing every net left 33,405 (runs B5 and B3).
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_bus_layers.rpt
