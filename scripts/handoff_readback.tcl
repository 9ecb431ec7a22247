# ===========================================================================
# handoff_readback.tcl  Read one hand-off view back
# ===========================================================================

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "problem: $text"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    problem "$name is not set"
    return ""
  }
  return $::env($name)
}

set kind  [setting READBACK_KIND]
set level [setting READBACK_LEVEL]
set view  [setting READBACK_FILE]
set label "$level  $kind  [file tail $view]"

# One line for the view, then the exit status
proc finish {summary} {
  if {[llength $::problems]} {
    puts "FAIL  $::label  [lindex $::problems 0]"
    if {[llength $::problems] > 1} {
      puts "      and [expr {[llength $::problems] - 1}] more problems, listed above"
    }
    exit 1
  }
  puts "PASS  $::label  $summary"
  exit 0
}

# Runs a reading step with its messages captured. Every warning and error
# counts, because an object or line that a reader skips leaves the view
# incomplete without stopping the session.
proc checked {step command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    problem "$step: $message"
  }
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error|\[WARNING|\[ERROR|\[CRITICAL)} $line] && ![benign $line]} {
      if {$count < 3} {
        problem "$step: $line"
      }
      incr count
    }
  }
  if {$count > 3} {
    problem "$step: [expr {$count - 3}] more warnings"
  }
  return [expr {!$failed && $count == 0}]
}

# Message identifiers that leave a view whole, such as the timer's notice
# that a design linked without LEF can be timed only, which is all that is
# done here
proc benign {line} {
  foreach id [expr {[info exists ::env(READBACK_BENIGN)] ? $::env(READBACK_BENIGN) : {}}] {
    if {[string first $id $line] >= 0} {
      return 1
    }
  }
  return 0
}

proc present {file} {
  if {[file readable $file] && [file size $file] > 0} {
    return 1
  }
  problem "cannot read $file"
  return 0
}

if {[llength $problems]} {
  finish ""
}
if {![present $view]} {
  finish ""
}

# ---------------------------------------------------------------------------
# LEF into a fresh layout database
# ---------------------------------------------------------------------------
proc read_back_lef {level view} {
  set tech_lef [setting READBACK_TECH_LEF]
  if {![present $tech_lef]} {
    finish ""
  }
  checked "technology LEF" [list read_lef -tech $tech_lef]
  checked "LEF" [list read_lef -library $view]

  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    problem "no macro $level in the LEF"
    finish ""
  }
  if {![$master isBlock]} {
    problem "$level is of class [$master getType], not BLOCK"
  }
  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width  [expr {double([$master getWidth]) / $micron}]
  set height [expr {double([$master getHeight]) / $micron}]
  if {$width <= 0 || $height <= 0} {
    problem "size $width x $height um"
  }

  set signals 0
  set supplies {}
  foreach term [$master getMTerms] {
    if {[llength [$term getMPins]] == 0} {
      problem "pin [$term getName] has no shape"
    }
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
    } else {
      incr signals
    }
  }
  foreach supply {VDD VSS} {
    if {$supply ni $supplies} {
      problem "no supply pin $supply"
    }
  }
  set obstructions [llength [$master getObstructions]]
  if {$obstructions == 0} {
    problem "no obstructions"
  }
  finish [format "%.2f x %.2f um, %d signal pins, supplies %s, %d obstructions" \
    $width $height $signals [join [lsort $supplies] ,] $obstructions]
}

# ---------------------------------------------------------------------------
# Libraries of one corner
# ---------------------------------------------------------------------------
# The kit's cells of every threshold flavour at the corner, then the macros'
# or slices' own views.
proc read_corner_libraries {} {
  set corner [setting READBACK_CORNER]
  set lib_dir [setting READBACK_LIB_DIR]
  if {![dict exists {slow SS typical TT fast FF} $corner]} {
    problem "corner '$corner' is none of slow, typical and fast"
    finish ""
  }
  set tag [dict get {slow SS typical TT fast FF} $corner]

  # The full and half adders also give their sum an arc from their own
  # carry output, which the timer skips with warning 1212. Their arcs from
  # the inputs remain, so no path is lost.
  suppress_msg 1212

  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                 SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
      lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}${suffix}
    }
  }
  set ::kit_libraries [lsearch -all -inline $libraries *.lib]
  if {[info exists ::env(READBACK_EXTRA_LIBS)]} {
    lappend libraries {*}$::env(READBACK_EXTRA_LIBS)
  }
  foreach library $libraries {
    if {[present $library]} {
      checked "Liberty [file tail $library]" [list read_liberty $library]
    }
  }
}

proc nominal_voltage {library} {
  set file [open $library]
  set head [read $file 8192]
  close $file
  if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage]} {
    return $voltage
  }
  return ""
}

# ---------------------------------------------------------------------------
# Constraints of a mode and the worst slack
# ---------------------------------------------------------------------------
proc read_mode_constraints {} {
  set sdc [setting READBACK_SDC]
  if {![present $sdc]} {
    finish ""
  }
  # Port budgets count from the mean arrival of the built tree.
  set ::clock_tree_built 1
  checked "SDC [file tail $sdc]" [list read_sdc $sdc]
  set_propagated_clock [all_clocks]
}

# Worst slack in ps of one kind of check, or "none" where nothing is timed
proc worst {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  set slack [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
  return [format %.1f [sta::time_sta_ui $slack]]
}

proc slack_summary {} {
  set setup [worst max]
  set hold  [worst min]
  if {$setup eq "none" && $hold eq "none"} {
    problem "no timed path"
  }
  return "worst setup $setup ps, worst hold $hold ps"
}

# ---------------------------------------------------------------------------
# Liberty in a timing session
# ---------------------------------------------------------------------------
# The view is instantiated alone in a wrapper whose ports carry its pins'
# names, so that the mode's constraints find the same ports as at the block.
proc read_back_liberty {level view} {
  read_corner_libraries
  checked "view" [list read_liberty $view]
  if {[llength $::problems]} {
    finish ""
  }
  set cells [get_lib_cells -quiet [file rootname [file tail $view]]/$level]
  if {[llength $cells] != 1} {
    problem "the view holds no cell $level"
    finish ""
  }

  # A view written with another corner's cells loaded carries that corner's
  # operating point.
  set kit_voltage [nominal_voltage [lindex $::kit_libraries 0]]
  set view_voltage [nominal_voltage $view]
  if {$view_voltage eq "" || $view_voltage != $kit_voltage} {
    problem "nominal voltage '$view_voltage' against the kit's $kit_voltage at this corner"
  }

  set bus_direction {}
  set bus_bits {}
  set scalars {}
  set ports [[lindex $cells 0] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd] || [$port is_bus]} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      problem "pin [$port name] is $direction"
      continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} [$port name] -> base bit]} {
      dict set bus_direction $base $direction
      dict lappend bus_bits $base $bit
    } else {
      lappend scalars [$port name] $direction
    }
  }
  $ports finish

  set declarations {}
  set connections {}
  foreach {name direction} $scalars {
    lappend declarations "  $direction $name;"
    lappend connections "    .${name}($name)"
  }
  dict for {name bits} $bus_bits {
    set bits [lsort -integer $bits]
    set low  [lindex $bits 0]
    set high [lindex $bits end]
    if {[llength $bits] != $high - $low + 1} {
      problem "bus $name has gaps"
    }
    lappend declarations "  [dict get $bus_direction $name] \[$high:$low\] $name;"
    lappend connections "    .${name}($name)"
  }
  set names [concat [dict keys $scalars] [dict keys $bus_bits]]
  set wrapper [file join [setting READBACK_WORK] wrapper_[file rootname [file tail $view]].v]
  set file [open $wrapper w]
  puts $file "module handoff_wrapper ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $level u_view ("
  puts $file [join $connections ",\n"]
  puts $file "  );"
  puts $file "endmodule"
  close $file

  checked "wrapper" [list read_verilog $wrapper]
  if {![checked "link" {link_design handoff_wrapper}]} {
    finish ""
  }
  # A view holds no registers, so the budgets that the constraints count from
  # the registers' mean clock arrival count from the clk pin here, and the
  # slack is off by the block's insertion delay.
  read_mode_constraints
  set summary [slack_summary]
  finish "[setting READBACK_MODE] mode, [llength $names] ports, $summary (ports from the ideal clk pin)"
}

# ---------------------------------------------------------------------------
# Netlist and SPEF in a timing session
# ---------------------------------------------------------------------------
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

# Drivers that the SPEF leaves unannotated. An output that drives nothing has
# no wire, so the extraction writes no net for it, and those are counted
# apart since no path passes them.
proc annotation_summary {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set section ""
  set drivers {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
      lappend drivers $name
    }
  }
  if {![info exists unannotated] || ![info exists partial] || [llength $drivers] != $unannotated} {
    problem "cannot read the parasitic annotation report"
    return ""
  }
  set loaded 0
  foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [load_count $pin] > 0} {
      incr loaded
    }
  }
  if {$loaded > 0} {
    problem "$loaded drivers with loads not annotated, such as [lrange $drivers 0 2]"
  }
  if {$partial > 0} {
    problem "$partial drivers partially annotated"
  }
  return "[expr {$unannotated - $loaded}] unloaded drivers unannotated"
}

proc read_back_netlist {level view} {
  read_corner_libraries
  checked "netlist" [list read_verilog $view]
  if {[llength $::problems]} {
    finish ""
  }
  if {![checked "link" [list link_design -no_black_boxes $level]]} {
    finish ""
  }
  set instances [llength [get_cells -hierarchical *]]

  set spef [setting READBACK_SPEF]
  if {![present $spef]} {
    finish ""
  }
  checked "SPEF [file tail $spef]" [list read_spef $spef]
  set annotation [annotation_summary]

  read_mode_constraints
  set summary [slack_summary]
  finish "[setting READBACK_MODE] mode, [setting READBACK_CORNER] corner,\
    $instances instances, SPEF [file tail $spef] ($annotation), $summary"
}

# ---------------------------------------------------------------------------
# Dispatch
# ---------------------------------------------------------------------------
switch -- $kind {
  lef     { read_back_lef $level $view }
  liberty { read_back_liberty $level $view }
  netlist { read_back_netlist $level $view }
  default {
    problem "unknown kind $kind"
    finish ""
  }
}
