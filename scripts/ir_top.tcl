# ===========================================================================
# ir_top.tcl  Static IR drop of umq_top over spread slice sinks
# ===========================================================================

# A slice's whole power drawn at its instance would be injected at one node
# near its centre. Here it is spread over small sinks along its supply pins,
# each with an M5 pin of its own, and the slice instance draws nothing.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} { error "cannot read $path" }
    return $path
}

if {[catch {

set design     [readable [setting IR_DESIGN]]
set cell_power [readable [setting IR_CELL_POWER]]
set out        [setting IR_OUT]
set supply_v   [setting IR_SUPPLY_V]
set limit_pct  [setting IR_LIMIT_PCT]
set sink_pitch [setting IR_SINK_PITCH_UM]
set slice_name [setting IR_SLICE_MASTER]
file mkdir $out

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The router's own databases are of a newer schema than OpenROAD reads, so
# its DEF is read by default. Nothing is written back.
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef [setting IR_LEFS] { read_lef [readable $lef] }
    read_def $design
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ASAP7 sheet resistance (ohm/sq) and cut resistance (ohm), the kit's values
set resistance {
    V0 0.0    M1 1.268  V1 17.2   M2 0.832  V2 17.2   M3 0.654
    V3 17.2   M4 0.487  V4 11.8   M5 0.463  V5 11.8   M6 0.38
    V6 8.2    M7 0.401  V7 8.2    M8 0.401  V8 6.3    M9 0.401
    V9 6.3    Pad 0.401
}
dict for {layer ohms} $resistance { [$tech findLayer $layer] setResistance $ohms }

# ---------------------------------------------------------------------------
# Supplies and sources
# ---------------------------------------------------------------------------
# The solver feeds a net at every shape of its pins, so every pin must be
# on the top supply layer.
set rails {VDD VSS}
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0
foreach rail $rails {
    set net [$block findNet $rail]
    if {$net eq "NULL"} { error "no net $rail" }
    set pins 0
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne "M9"} { error "$rail has a pin on $layer, not M9" }
                incr pins
            }
        }
    }
    if {$pins == 0} { error "$rail has no pins" }
    puts [format "SOURCES  %-4s %3d pin shapes on M9" $rail $pins]
}

# ---------------------------------------------------------------------------
# Cell power
# ---------------------------------------------------------------------------
# The power report names instances without the escapes of the layout.
set report [open $cell_power]
set header [split [gets $report] \t]
set name_column  [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} { error "$cell_power has no instance or total_w column" }
set watts {}
while {[gets $report line] >= 0} {
    set fields [split $line \t]
    set power [lindex $fields $power_column]
    if {[llength $fields] != [llength $header] || ![string is double -strict $power]} {
        close $report
        error "$cell_power: cannot read line: $line"
    }
    dict set watts [lindex $fields $name_column] $power
}
close $report

set slices {}
set cells_w 0.0
set placed 0
set unlisted 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_name} {
        lappend slices $inst
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
        incr unlisted
        continue
    }
    set power [dict get $watts $name]
    dict unset watts $name
    if {$power > 0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set cells_w [expr {$cells_w + $power}]
        incr placed
    }
}
foreach slice $slices { dict unset watts [$slice getName] }
set missing_w 0.0
dict for {name power} $watts { set missing_w [expr {$missing_w + $power}] }
if {$missing_w > 0} {
    error "[dict size $watts] instances of the power report, [format %.3g $missing_w] W, are not in the layout"
}
if {$unlisted > 0} { error "$unlisted instances of the layout are not in $cell_power" }
if {[llength $slices] == 0} { error "no instance of $slice_name" }
puts [format "CELLS    %d instances, %.3f mW" $placed [expr {$cells_w * 1e3}]]

# ---------------------------------------------------------------------------
# Slice power
# ---------------------------------------------------------------------------
# A set IR_SLICE_MW wins over the slice's own sign-off report.
if {[info exists ::env(IR_SLICE_MW)] && $::env(IR_SLICE_MW) ne ""} {
    set slice_mw $::env(IR_SLICE_MW)
    set slice_from "IR_SLICE_MW"
} else {
    package require json
    set slice_report [readable [setting IR_SLICE_REPORT]]
    set channel [open $slice_report]
    set figures [dict get [json::json2dict [read $channel]] figures]
    close $channel
    if {![dict exists $figures power_mw]} { error "$slice_report has no power_mw" }
    set slice_mw [dict get $figures power_mw]
    set slice_from $slice_report
}
if {![string is double -strict $slice_mw] || $slice_mw <= 0} { error "slice power '$slice_mw' mW" }
puts [format "SLICES   %d x %.2f mW (%s)" [llength $slices] $slice_mw $slice_from]

# ---------------------------------------------------------------------------
# Sinks on the slice pins
# ---------------------------------------------------------------------------
# One sink master for each rail, a square M5 pin as wide as a slice pin.
# The masters are read from LEF, since the timing network knows no master
# that odb makes afterwards and the solver then crashes on its instances.
set first_pin [lindex [[[lindex $slices 0] findITerm VDD] getGeometries] 0 1]
set pin_width [expr {min([$first_pin dx], [$first_pin dy])}]
set side      [expr {double($pin_width) / $dbu}]
set lef       [open $out/ir_sinks.lef w]
puts $lef "VERSION 5.8 ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS"
foreach rail $rails {
    set use [expr {$rail eq "VDD" ? "POWER" : "GROUND"}]
    puts $lef [string map [list @RAIL@ $rail @USE@ $use @SIDE@ $side] {
MACRO ir_sink_@RAIL@
  CLASS CORE ;
  SIZE @SIDE@ BY @SIDE@ ;
  PIN @RAIL@
    DIRECTION INOUT ;
    USE @USE@ ;
    PORT
      LAYER M5 ;
        RECT 0 0 @SIDE@ @SIDE@ ;
    END
  END @RAIL@
END ir_sink_@RAIL@}]
}
puts $lef "\nEND LIBRARY"
close $lef
read_lef $out/ir_sinks.lef
foreach rail $rails { dict set sink_master $rail [[ord::get_db] findMaster ir_sink_$rail] }

set sink_count 0
set sink_slice {}
foreach slice $slices {
    set_pdnsim_inst_power -inst [$slice getName] -power 0
    foreach rail $rails {
        set net [$block findNet $rail]
        set strips {}
        foreach shape [[$slice findITerm $rail] getGeometries] {
            lassign $shape layer box
            if {[$layer getName] ne "M5" || [$box dx] != $pin_width} {
                error "[$slice getName] $rail has a pin that is not an M5 strip"
            }
            lappend strips [list [$box xMin] [$box yMin] [$box yMax]]
        }
        if {[llength $strips] == 0} { error "[$slice getName] has no $rail pins" }

        # Sinks sit at the centres of equal lengths of each strip.
        set sinks {}
        foreach strip $strips {
            lassign $strip x low high
            set count [expr {max(1, round(double($high - $low) / $dbu / $sink_pitch))}]
            set step  [expr {double($high - $low) / $count}]
            for {set k 0} {$k < $count} {incr k} {
                set y [expr {round($low + ($k + 0.5) * $step - $pin_width / 2.0)}]
                lappend sinks [list $x $y]
            }
        }
        set share [expr {$slice_mw * 1e-3 / [llength $sinks]}]
        foreach sink $sinks {
            set name "ir_sink_${rail}_[incr sink_count]"
            set inst [odb::dbInst_create $block [dict get $sink_master $rail] $name]
            $inst setLocation {*}$sink
            $inst setPlacementStatus FIRM
            [$inst findITerm $rail] connect $net
            set_pdnsim_inst_power -inst $name -power $share
            dict set sink_slice $name [$slice getName]
        }
        puts [format "SINKS    %s %s %d strips, %d sinks of %.2f uW" \
                  [$slice getName] $rail [llength $strips] [llength $sinks] [expr {$share * 1e6}]]
    }
}

# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------
foreach slice $slices { dict set sink_slice [$slice getName] [$slice getName] }
set failed 0
foreach rail $rails {
    set voltage_file $out/$rail.voltage.csv
    file delete -force $voltage_file
    analyze_power_grid -net $rail -voltage_file $voltage_file \
        -enable_em -em_outfile $out/$rail.current.csv

    # Worst node of the spine's cells, of the slice pins, and of both
    set reference [expr {$rail eq "VDD" ? $supply_v : 0.0}]
    set worst [dict create cells {-1 {}} slices {-1 {}}]
    set channel [open [readable $voltage_file]]
    gets $channel
    set rows 0
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        if {![string is double -strict $volts]} { close $channel; error "$voltage_file: cannot read line: $line" }
        set drop [expr {abs($reference - $volts)}]
        if {[dict exists $sink_slice $inst]} {
            set group slices
            set where "[dict get $sink_slice $inst] M5 pin"
        } else {
            set group cells
            set where $inst
        }
        if {$drop > [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $drop [format "(%.3f, %.3f) %s" $x $y $where]]
        }
        incr rows
    }
    close $channel
    if {$rows == 0} { error "$voltage_file holds no nodes" }

    dict for {group entry} $worst {
        lassign $entry drop where
        if {$drop < 0} { error "$rail: no nodes of the $group in $voltage_file" }
        puts [format "%-4s %-6s worst %6.2f mV %5.2f %%  at %s" $rail $group \
                  [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply_v}] $where]
    }
    set drop [expr {max([lindex [dict get $worst cells] 0], [lindex [dict get $worst slices] 0])}]
    set pct  [expr {100.0 * $drop / $supply_v}]
    set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "%s %-4s %.2f mV, %.2f %% of %.2f V, limit %.2f %%" \
              $verdict $rail [expr {$drop * 1e3}] $pct $supply_v $limit_pct]
}

} message]} {
    puts "FAIL: $message"
    exit 2
}
exit $failed
