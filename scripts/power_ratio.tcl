# ===========================================================================
# power_ratio.tcl  Parasitic estimate and window power of umq_top
# ===========================================================================

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "FAIL  $text"
}

# Runs a reading step with its messages captured. An error, or a warning
# other than those listed, is a problem, since a line that was not read
# leaves the power incomplete without stopping it.
proc checked {label command {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    problem "$label: $message"
  }
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^(\[)?(Warning|Error|WARNING|ERROR)} $line]} {
      set known 0
      foreach pattern $allowed {
        if {[regexp $pattern $line]} {
          set known 1
        }
      }
      if {!$known} {
        lappend lines $line
      }
    }
  }
  foreach line [lrange $lines 0 4] {
    problem "$label: $line"
  }
  if {[llength $lines] > 5} {
    problem "$label: [expr {[llength $lines] - 5}] more warnings"
  }
  return $text
}

proc finish {} {
  if {[llength $::problems]} {
    puts "FAIL  power, [llength $::problems] problems"
    exit 1
  }
  puts "done"
  exit 0
}

foreach name {POWER_STEP POWER_LIBS POWER_MACRO_LIBS POWER_LEFS} {
  if {![info exists env($name)] || $env($name) eq ""} {
    problem "$name is not set"
  }
}
if {[llength $problems]} finish
if {$env(POWER_STEP) ni {estimate power}} {
  problem "POWER_STEP is $env(POWER_STEP), neither estimate nor power"
  finish
}

# ---------------------------------------------------------------------------
# Typical libraries
# ---------------------------------------------------------------------------
# The full and half adders also give their sum an arc from their own carry
# output, which the timer skips with warning 1212. It changes no power.
if {[llength [info commands suppress_message]]} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

# An OpenROAD session needs the cells' physical views before a netlist.
set openroad_session [llength [info commands read_lef]]
if {$openroad_session} {
  foreach file $env(POWER_LEFS) {
    checked "read $file" [list read_lef $file]
  }
}

# Standard cells first, since the first library sets the units.
foreach file [concat $env(POWER_LIBS) $env(POWER_MACRO_LIBS)] {
  checked "read $file" [list read_liberty $file]
}

# ---------------------------------------------------------------------------
# Parasitic estimate of a placed level
# ---------------------------------------------------------------------------
if {$env(POWER_STEP) eq "estimate"} {
  foreach file $env(POWER_BLOCK_LEFS) {
    checked "read $file" [list read_lef $file]
  }
  checked "read $env(POWER_DEF)" [list read_def $env(POWER_DEF)]
  source $env(POWER_RC)
  checked "estimate" [list estimate_parasitics -placement -spef_file $env(POWER_SPEF_OUT)]
  write_verilog $env(POWER_NETLIST_OUT)
  finish
}

# ---------------------------------------------------------------------------
# Design with its slices
# ---------------------------------------------------------------------------
checked "read slice netlist" [list read_verilog $env(POWER_SLICE_NETLIST)]
checked "read top netlist" [list read_verilog $env(POWER_TOP_NETLIST)]

# The slice parasitics go in below each instance, which an OpenROAD session
# allows only in a hierarchical design. Well taps in a netlist written from
# a placed DEF have no timing model, and no power to speak of.
if {$openroad_session} {
  checked "link" [list link_design -hier $env(POWER_TOP)] {ORD-2011 .* TAPCELL_}
} else {
  checked "link" [list link_design $env(POWER_TOP)]
}
checked "read constraints" [list read_sdc $env(POWER_SDC)]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Estimated or missing parasitics give a first look only. An estimate leaves
# out nets of no length, and an empty name leaves a level without any, so
# the timer's warnings of nets without parasitics, or of slice port nets
# left unjoined, are then expected.
set extracted [expr {$env(POWER_EXTRACTED) eq "1"}]
set allowed [expr {$extracted ? {} : {STA-3366 STA-3192}}]
if {$env(POWER_TOP_SPEF) ne ""} {
  checked "read top parasitics" [list read_spef $env(POWER_TOP_SPEF)]
}
if {$env(POWER_SLICE_SPEF) ne ""} {
  foreach instance $env(POWER_SLICE_INSTANCES) {
    checked "read $instance parasitics" [list read_spef -path $instance $env(POWER_SLICE_SPEF)]
  }
}

# Every driver with a load must have extracted parasitics. Outputs that
# drive nothing, such as unused full adder carries and the open outputs of
# spare cells, are not routed and have none. Spare outputs are counted
# apart, and more than 1000 others mean a lost SPEF.
if {$extracted} {
  set text [checked "parasitic annotation" {report_parasitic_annotation -report_unannotated}]
  set spare_outputs [llength [regexp -all -inline -line {^\s+(?:\S+/)?spare_\S+$} $text]]
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    problem "parasitic annotation: cannot read its report"
  } elseif {$partial > 0 || $missing - $spare_outputs > 1000} {
    problem "parasitic annotation: $missing drivers without parasitics, $partial in part"
  } else {
    set unloaded 0
    foreach line [split $text \n] {
      if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net eq ""} {
        incr unloaded
        continue
      }
      if {[llength [get_pins -of_objects $net -filter "direction == input"]]} {
        problem "parasitic annotation: no parasitics on $name, which has loads"
      } else {
        incr unloaded
      }
    }
    puts "parasitics on every loaded driver; $unloaded drivers without load have none, $spare_outputs of them spare outputs"
  }
}
if {[llength $problems]} finish

set nets [llength [get_nets -hierarchical *]]

# ---------------------------------------------------------------------------
# Power of each window
# ---------------------------------------------------------------------------
# Both files annotate the same pins, so the second replaces the first
# everywhere and the tool propagates the rest afresh.
foreach item $env(POWER_ACTIVITIES) {
  lassign [split $item =] load file
  checked "read $load activity" [list read_saif -scope $env(POWER_SCOPE) $file] $allowed
  set text [checked "$load annotation" {report_activity_annotation} $allowed]
  if {![regexp -line {^saif\s+(\d+)$} $text -> annotated]} {
    problem "$load: no pin annotated from $file"
    continue
  }
  if {$annotated != $env(POWER_PINS)} {
    problem "$load: $annotated pins annotated, $file holds $env(POWER_PINS)"
  }
  set stream [open $env(POWER_REPORTS)/$load.annotation.txt w]
  puts $stream "annotated $annotated"
  puts $stream "nets $nets"
  close $stream

  # The reports are captured as text, since OpenSTA cannot redirect a
  # report to a file while its output is captured.
  foreach {format suffix} {text txt json json} {
    set text [checked "$load power" [list report_power -digits 6 -format $format] $allowed]
    set stream [open $env(POWER_REPORTS)/$load.power.$suffix w]
    puts -nonewline $stream $text
    close $stream
  }
}
finish
