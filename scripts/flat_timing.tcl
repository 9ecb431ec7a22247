# ===========================================================================
# flat_timing.tcl  Flat timing of umq_top with its slices
# ===========================================================================

set slice_cell  umq_slice
set slice_count 8

set started [clock seconds]
proc elapsed {step} {
  puts [format "%-40s %5d s" $step [expr {[clock seconds] - $::started}]]
}

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "FAIL  $text"
}

# Runs a reading step with its messages captured. Any warning or error that
# it gives is a problem, since a line that was not read leaves the timing
# incomplete without stopping it.
proc checked {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    problem "$label: $message"
  }
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error|\[WARNING|\[ERROR)} $line]
        && ![regexp $::benign $line]} {
      lappend lines $line
    }
  }
  foreach line [lrange $lines 0 4] {
    problem "$label: $line"
  }
  if {[llength $lines] > 5} {
    problem "$label: [expr {[llength $lines] - 5}] more warnings"
  }
  return [expr {!$failed && ![llength $lines]}]
}

# Messages that leave the timing whole. The layout tool warns that a design
# linked without LEF can only be timed, which is all that is done here.
set benign {LPN-0068}

proc present {file} {
  if {[file readable $file]} {
    return 1
  }
  problem "cannot read $file"
  return 0
}

proc finish {} {
  if {[llength $::problems]} {
    puts "FAIL  flat timing, [llength $::problems] problems"
    exit 1
  }
  puts "PASS  flat timing"
  exit 0
}

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIB_DIR FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF
              FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    problem "$name is not set"
  }
}
if {[llength $problems]} finish

set mode   $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  problem "corner $corner is neither slow nor fast"
  finish
}
set corner_tag [dict get {slow SS fast FF} $corner]

# ---------------------------------------------------------------------------
# Libraries of one corner
# ---------------------------------------------------------------------------
# The full and half adders also give their sum an arc from their own carry
# output, which OpenSTA skips with warning 1212. Their arcs from the inputs
# remain, so no path is lost.
suppress_msg 1212

set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                               SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
    lappend libraries $env(FLAT_LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}${suffix}
  }
}
# The SRAMs have a typical view only, which serves both corners.
lappend libraries $env(FLAT_LIB_DIR)/fakeram7_64x256.lib $env(FLAT_LIB_DIR)/fakeram_256x128.lib

foreach library $libraries {
  if {[present $library]} {
    checked "Liberty [file tail $library]" [list read_liberty $library]
  }
}

elapsed "Liberty read"

# ---------------------------------------------------------------------------
# Netlists of both levels
# ---------------------------------------------------------------------------
foreach netlist [list $env(FLAT_TOP_NETLIST) $env(FLAT_SLICE_NETLIST)] {
  if {[present $netlist]} {
    checked "netlist $netlist" [list read_verilog $netlist]
  }
}
if {[llength $problems]} finish

# A cell that neither Liberty nor a netlist defines is only warned of by the
# link, and that warning ends the run here.
if {![checked "link" {link_design -no_black_boxes umq_top}]} finish

if {[llength [get_lib_cells -quiet */$slice_cell]]} {
  problem "a Liberty view of $slice_cell is loaded"
}
set slices [get_cells -hierarchical -filter "ref_name == $slice_cell" *]
set slice_names [lsort -dictionary [lmap slice $slices {get_full_name $slice}]]
if {[llength $slices] != $slice_count} {
  problem "[llength $slices] instances of $slice_cell, expected $slice_count"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    problem "[get_full_name $slice] is not linked as a netlist"
  }
}

elapsed "netlists linked"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
if {[present $env(FLAT_TOP_SPEF)]} {
  checked "top SPEF" [list read_spef $env(FLAT_TOP_SPEF)]
}
if {[present $env(FLAT_SLICE_SPEF)]} {
  foreach name $slice_names {
    checked "SPEF of $name" [list read_spef -path $name $env(FLAT_SLICE_SPEF)]
  }
}

proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

# An output that drives nothing has no wire, so the extraction writes no net
# for it. Such drivers are counted apart, since no path passes them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set drivers {}
set partial_drivers 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "unannotated"} {
      lappend drivers $name
    } elseif {$section eq "partial"} {
      incr partial_drivers
    }
  }
}
if {![info exists unannotated] || ![info exists partial]
    || [llength $drivers] != $unannotated || $partial_drivers != $partial} {
  problem "cannot read the parasitic annotation report"
} else {
  set loadless 0
  set loaded {}
  foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [load_count $pin] == 0} {
      incr loadless
    } else {
      lappend loaded $name
    }
  }
  puts "Parasitics: $unannotated drivers unannotated, $loadless of them with no load;\
    $partial partially annotated"
  if {[llength $loaded]} {
    problem "[llength $loaded] unannotated nets with loads, such as [lrange $loaded 0 2]"
  }
  if {$partial > 0} {
    problem "$partial partially annotated nets"
  }
}

elapsed "parasitics read"

# ---------------------------------------------------------------------------
# Port reference
# ---------------------------------------------------------------------------
# Port budgets count from the clock's mean arrival at the top's own
# registers, which is the reference that the top's sign-off uses, with the
# slices as views. The SDC's helper, run on the flat design, would average
# the slices' registers in as well. So once the SDC has sourced it, its
# at_mean_arrival is replaced by the procedure below, which takes the top's
# own rising-edge registers alone (clock gates and macros left out, as
# there) and names the one whose arrival is closest to their mean.
proc top_reference {clock} {
  foreach other [all_clocks] {
    if {![$other is_virtual]} {
      set_propagated_clock $other
    }
  }
  set clock_object [lindex [get_clocks $clock] 0]
  set head "([get_name $clock_object] ^) r "
  set rise [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock_object -edge_triggered -clock_pins] {
    if {[regexp {^([^/]+)/} [get_full_name $pin] -> instance] && $instance in $::slice_names} {
      continue
    }
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gates 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gates 1
      }
    }
    if {$gates} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      problem "port reference: cannot read the arrival at [get_full_name $pin]"
      continue
    }
    dict set arrivals $pin [expr {($early + $late) / 2 - $rise}]
  }
  if {![dict size $arrivals]} {
    problem "port reference: no register of the top's own on $clock"
    return [list -clock $clock]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set best {}
  dict for {pin time} $arrivals {
    set gap [expr {abs($time - $mean)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $pin
      set best_gap $gap
    }
  }
  set line [format "Port reference of %s: mean arrival %.1f ps at %d registers of the top's own, at %s (%.1f ps)" \
    [get_name $clock_object] $mean [dict size $arrivals] [get_full_name $best] [dict get $arrivals $best]]
  lappend ::references $line
  puts $line
  return [list -clock $clock -reference_pin $best]
}

# Runs after every source command. The SDC sources its helper before it
# uses it, so the helper's procedure is replaced in time.
set references {}
proc take_top_reference {args} {
  if {[llength [info commands ::at_mean_arrival]]
      && [info body ::at_mean_arrival] ne {top_reference $clock}} {
    proc ::at_mean_arrival {clock} {top_reference $clock}
  }
}
trace add execution source leave take_top_reference

# ---------------------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
if {[present $env(FLAT_SDC)]} {
  checked "SDC $env(FLAT_SDC)" [list read_sdc $env(FLAT_SDC)]
}
trace remove execution source leave take_top_reference
set_propagated_clock [all_clocks]
if {[llength $references] != [llength [get_clocks -quiet {clk pclk}]]} {
  problem "port reference: [llength $references] of [llength [get_clocks -quiet {clk pclk}]] clocks found"
}

# The top's constraints see the slice only through its views, so the SRAMs
# inside it get the 10% derate of the slice's own constraints here. Their
# views are typical only.
foreach sram {fakeram7_64x256 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# Every endpoint must be timed. OpenSTA passes no rising edge through a clock
# gate whose enable or test enable is held at 1, as scan_en holds them in
# shift mode, and the registers behind such a gate then go untimed. In the
# func mode, which holds scan_en at 0 and gives the scan_in ports no delay,
# the scan inputs of the chains' first flops are not timed: those are
# counted apart, and every other unconstrained endpoint is a problem.
sta::redirect_string_begin
set failed [catch {check_setup -verbose -unconstrained_endpoints} message]
set text [sta::redirect_string_end]
if {$failed} {
  problem "endpoints: $message"
}
set scan_inputs 0
set unread_inputs 0
set unconstrained {}
set announced none
foreach line [split $text \n] {
  if {[regexp {There are (\d+) unconstrained endpoints} $line -> announced]} continue
  if {[regexp {check_setup: (\d+) unconstrained endpoint} $line -> announced]} continue
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    if {$mode eq "func" && [string match */SI $name]} {
      incr scan_inputs
    } elseif {[llength [get_ports -quiet $name]] == 1
              && [get_property [get_ports $name] direction] eq "input"} {
      # An input port is an endpoint only where it reaches nothing
      incr unread_inputs
    } else {
      lappend unconstrained $name
    }
  } elseif {[string trim $line] ne ""} {
    problem "endpoints: cannot read '$line'"
  }
}
set listed [expr {$scan_inputs + $unread_inputs + [llength $unconstrained]}]
if {$announced ne "none" && $announced != $listed} {
  problem "endpoints: $announced announced, $listed listed"
}
puts "Unconstrained endpoints: $scan_inputs scan inputs in the func mode,\
  $unread_inputs inputs that reach nothing, [llength $unconstrained] others"
if {[llength $unconstrained]} {
  problem "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 2]"
}

elapsed "constraints read"

# ---------------------------------------------------------------------------
# Worst slack by group of paths
# ---------------------------------------------------------------------------
# Worst slack in ps of the paths that the options select, or "none"
proc worst {selection} {
  set ends [find_timing_paths -group_path_count 1 -endpoint_path_count 1 {*}$selection]
  if {![llength $ends]} {
    return none
  }
  set slack [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
  return [format %.1f [sta::time_sta_ui $slack]]
}

# Worst slack in ps at the pins and the pin that has it, or "none"
proc worst_pin {pins delay} {
  set worst none
  set where {}
  foreach pin $pins {
    set slack [get_property $pin slack_$delay]
    if {$slack ne "INF" && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
      set where $pin
    }
  }
  if {$worst ne "none"} {
    set worst [format %.1f $worst]
  }
  return [list $worst $where]
}

# Data load pins on the net of a slice pin, inside the slice or outside it.
# The slack at a pin of the clock network is that of every path launched
# below it, so those pins are left out.
proc boundary_loads {slice_pin slice side} {
  set loads {}
  set pins [$slice_pin connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set inside [string match $slice/* [get_full_name $pin]]
    if {[$pin is_load] && $inside == ($side eq "inside") && ![sta::is_clock $pin]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

# Every path is judged: the whole design, the paths between registers and
# SRAMs, the port paths, and the paths across each slice's boundary.
set sequential [all_registers]
foreach sram {fakeram7_64x256 fakeram_256x128} {
  lappend sequential {*}[get_cells -hierarchical -quiet -filter "ref_name == $sram" *]
}
set selections {}
dict set selections design setup {-path_delay max}
dict set selections design hold  {-path_delay min}
dict set selections inside setup [list -path_delay max -from $sequential -to $sequential]
dict set selections inside hold  [list -path_delay min -from $sequential -to $sequential]
dict set selections ports setup,in  [list -path_delay max -from [all_inputs -no_clocks]]
dict set selections ports hold,in   [list -path_delay min -from [all_inputs -no_clocks]]
dict set selections ports setup,out [list -path_delay max -to [all_outputs]]
dict set selections ports hold,out  [list -path_delay min -to [all_outputs]]
set figures [dict map {key columns} $selections {
  dict map {column selection} $columns {worst $selection}
}]

# Launching pins by slice: register and SRAM outputs
set launching {}
set outputs [all_registers -output_pins]
foreach sram {fakeram7_64x256 fakeram_256x128} {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $sram" *] {
    lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
foreach pin $outputs {
  if {![sta::is_clock $pin] && [regexp {^([^/]+)/} [get_full_name $pin] -> instance]} {
    dict lappend launching $instance $pin
  }
}

# A path across an input of the slice passes a load of that input inside the
# slice, and every path through such a load comes from the input. So the
# worst slack of the crossing paths is the worst slack at those loads, and at
# the loads outside the slice for its outputs.
#
# The slice's own paths start and end at its cells, so a path that leaves the
# slice and comes back counts there too. The worst slack at its launching
# pins covers its own paths and those that leave it, so where that slack is
# below the outputs' it is the own paths' slack. Elsewhere a search of the
# own paths decides, which takes minutes in the flat design.
foreach name $slice_names {
  set inside_loads {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    lappend inside_loads {*}[boundary_loads $pin $name inside]
  }
  set outside_loads {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    lappend outside_loads {*}[boundary_loads $pin $name outside]
  }
  set starts [expr {[dict exists $launching $name] ? [dict get $launching $name] : {}}]
  foreach {check delay} {setup max hold min} {
    foreach {column loads} [list in $inside_loads out $outside_loads] {
      lassign [worst_pin $loads $delay] slack pin
      dict set figures $name $check,$column $slack
      dict set selections $name $check,$column [list -path_delay $delay -through $pin]
    }
    lassign [worst_pin $starts $delay] slack pin
    set out [dict get $figures $name $check,out]
    if {$slack ne "none" && ($out eq "none" || $slack < $out)} {
      dict set figures $name $check,own $slack
      dict set selections $name $check,own [list -path_delay $delay -through $pin]
    } else {
      set cells [get_cells $name/*]
      dict set selections $name $check,own [list -path_delay $delay -from $cells -to $cells]
      dict set figures $name $check,own [worst [dict get $selections $name $check,own]]
    }
  }
  elapsed "slack of $name"
}

elapsed "slack found"

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
set columns {setup,in setup,out setup,own hold,in hold,out hold,own}
set table {}
lappend table "Flat timing of umq_top, mode $mode, corner $corner ($corner_tag), worst slack in ps"
foreach line $references {
  lappend table "  $line"
}
lappend table [format "  %-14s setup %s, hold %s (every path)" \
  "whole design" [dict get $figures design setup] [dict get $figures design hold]]
lappend table [format "  %-14s setup %s, hold %s (register and SRAM to register and SRAM)" \
  "inside" [dict get $figures inside setup] [dict get $figures inside hold]]
lappend table [format "  %-14s setup %s, hold %s (from inputs); setup %s, hold %s (to outputs)" \
  "ports" [dict get $figures ports setup,in] [dict get $figures ports hold,in] \
  [dict get $figures ports setup,out] [dict get $figures ports hold,out]]
lappend table [format "  %-14s %9s %9s %9s %9s %9s %9s" instance "setup in" "setup out" \
  "setup own" "hold in" "hold out" "hold own"]
foreach name $slice_names {
  set row [lmap column $columns {dict get $figures $name $column}]
  lappend table [format "  %-14s %9s %9s %9s %9s %9s %9s" $name {*}$row]
}
lappend table "  (in: top to slice inputs, out: slice outputs to top, own: from and to the slice's cells)"

set failing {}
dict for {key value} $figures {
  dict for {column slack} $value {
    if {$slack eq "none"} {
      problem "no $column path for $key"
    } elseif {$slack < 0} {
      problem "$key $column slack $slack ps"
      lappend failing $key $column
    }
  }
}

set report [open $env(FLAT_REPORT) w]
puts $report [join $table \n]
foreach line $problems {
  puts $report "FAIL  $line"
}
close $report
puts [join $table \n]

# Worst path of each failing entry, for the log
foreach {key column} $failing {
  puts "\nWorst path of $key $column"
  report_checks {*}[dict get $selections $key $column] -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}

finish
