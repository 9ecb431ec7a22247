# ===========================================================================
# eco.tcl  Metal-only change on spare cells of a routed level
# ===========================================================================

# The edits (ECO_EDITS) name spare cells, pins and nets of the routed
# database; they are derived from the patched netlist by eco_derive.py.
# Only connections change: no cell is added, moved, resized or removed, and
# only the nets whose pins change are routed again.

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# Names as the database keeps them, with escaped brackets where needed
proc eco_find {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    utl::error FLW 980 "ECO: no [string tolower $kind] $name"
  }
  return $object
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

set ::touched [dict create]
proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Spares and their tie nets are kept from repair with dont_touch, which
# also bars edits, so it is lifted for each edit and set again after it.
proc eco_connect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [list $inst $old $net]
  foreach object $held {
    if {$object ne "NULL"} {
      dict set ::held $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
  }
  eco_touch $old
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
  foreach object $held {
    if {$object ne "NULL"} {
      $object setDoNotTouch [dict get $::held $object]
    }
  }
}
set ::held [dict create]

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
set ::spares_used {}
proc eco_gate {instance output connections} {
  set inst [eco_find Inst $instance]
  foreach {pin net} $connections {
    eco_connect [$inst findITerm $pin] [eco_net $net]
  }
  eco_connect [$inst findITerm Y] [eco_net $output]
  lappend ::spares_used $instance
}

# A spare flop takes the leaf of the named gate's clock tree nearest to it.
proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|CLKBUF|HB)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc eco_register {flop output data source register} {
  set inst [eco_find Inst $flop]
  eco_connect [$inst findITerm D] [eco_net $data]
  eco_connect [$inst findITerm QN] [eco_net $output]
  lassign $source kind name
  if {$kind eq "gate"} {
    set root [[[eco_find Inst $name] findITerm GCLK] getNet]
  } else {
    set root [[eco_find BTerm $name] getNet]
  }
  set clock [$inst findITerm CLK]
  set leaves [clock_leaves $root]
  if {[lsearch -exact $leaves [$clock getNet]] < 0} {
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
      foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 981 "ECO: no clock leaf under $kind $name for $flop"
    }
    eco_connect $clock [lindex $best 1]
  }
  lappend ::spares_used $flop
  utl::info FLW 982 "ECO: $flop stands for $register, clocked from [[$clock getNet] getName]"
}

proc eco_sink {instance pin old new} {
  set iterm [[eco_find Inst $instance] findITerm $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
    utl::error FLW 983 "ECO: $instance/$pin is not on $old"
  }
  eco_connect $iterm [eco_net $new]
}

proc eco_port {port old new} {
  set bterm [eco_find BTerm $port]
  if {[[$bterm getNet] getName] ne $old} {
    utl::error FLW 984 "ECO: port $port is not on $old"
  }
  eco_touch [$bterm getNet]
  [$bterm getNet] setDoNotTouch 0
  $bterm disconnect
  $bterm connect [eco_net $new]
  eco_touch [$bterm getNet]
}

set ::ties_freed {}
proc eco_free_tie {instance} {
  set output [lindex [lmap iterm [[eco_find Inst $instance] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    eco_touch $net
    $net setDoNotTouch 0
    [$output getInst] setDoNotTouch 0
    $output disconnect
    [$output getInst] setDoNotTouch 1
    lappend ::ties_freed $instance
  }
}

# ---------------------------------------------------------------------------
# Incremental routing
# ---------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

source $::env(ECO_EDITS)

# Old wires of every net whose pins changed go; empty nets go too.
set rerouted {}
dict for {name net} $::touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  lappend rerouted $name
}
global_connect
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------
set record [open $::env(ECO_RECORD) w]
puts $record "spares used: [llength $::spares_used]"
foreach name [lsort $::spares_used] {
  puts $record "  $name"
}
puts $record "nets rerouted: [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $record "  $name"
}
puts $record "tie cells freed: [llength $::ties_freed]"
foreach name $::ties_freed {
  puts $record "  $name"
}
close $record
utl::info FLW 985 "ECO: [llength $::spares_used] spares used, [llength $rerouted] nets rerouted"

write_db $::env(ECO_RESULT_DB)
