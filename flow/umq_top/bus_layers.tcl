# =============================================================================
# bus_layers.tcl  Spine bus nets held to their planned layers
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
# Stations
# -----------------------------------------------------------------------------
# Every signal pin of a slice, and every register of the two stations, as
# the spine specification places them. The south registers of each bus are
# reached from these.
set station_modules [concat $::env(NEAR_STATION_MODULES) $::env(FAR_STATION_MODULES)]
set queue {}
set stations 0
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
  incr stations
  foreach iterm [$inst getITerms] {
    set net [data_net $iterm]
    if {$net eq "NULL"} continue
    lappend queue [list $net [expr {[$iterm isOutputSignal] ? "forward" : "backward"}] 0]
  }
}

# -----------------------------------------------------------------------------
# Bus nets
# -----------------------------------------------------------------------------
# Each station's nets are followed through buffers and logic, forward from
# its outputs and backward from its inputs, up to the next register, slice
# or port. The depth bound is that of the bus plan's own check.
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
set bus_nets [dict create]
dict for {key net} $traced {
  dict set bus_nets [$net getId] $net
}

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# A net whose pins lie closer than BUS_HOLD_SPAN in both directions cannot
# carry a long run, and is left free for the lower layers. The span is kept
# under the plan's long run, because the router's detours can reach past
# the pins' box.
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

source $::env(LAYOUT_HOOKS)

set held {}
dict for {id net} $bus_nets {
  if {[pin_span $net] >= $::env(BUS_HOLD_SPAN) * $dbu} {
    lappend held [$net getName]
  }
}
if {[llength $held] == 0} {
  utl::error FLW 981 "no spine bus net spans $::env(BUS_HOLD_SPAN) um"
}

umq_hold_net_layers $::env(BUS_LAYERS) $held
utl::info FLW 980 [format "spine buses: %d nets traced from %d stations, %d held to %s" \
  [dict size $bus_nets] $stations [llength $held] $::env(BUS_LAYERS)]

# -----------------------------------------------------------------------------
# Global route again
# -----------------------------------------------------------------------------
# The buses are held after the repairs of the global route stage, and the
# design is routed globally once more. Held ahead of the first routing, the
# buses filled M7 in the clock trunk's column, the router put the trunk on
# M3 there (detailed routing later kept it on M6 and M7), and the repairs
# padded hold for a clock 51 ps later at FF than the one built: 1,700 more
# hold buffers in run B1.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_bus_layers.rpt
