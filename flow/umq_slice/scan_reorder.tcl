# ===========================================================================
# scan_reorder.tcl  Scan chains reordered by clock leaf
# ===========================================================================

set block [ord::get_db_block]

# The chains were stitched by location before the tree existed, so about
# half of their hops joined flops on different leaf buffers. A hop from QN
# to SI has no logic, and across two leaves the skew and the derates on the
# unshared clock paths made it miss hold: in slice run 25 those hops took
# 1,473 of the 1,932 hold buffers, against 216 on hops within one leaf.
# Each chain keeps its flops and its ends, and its flops are taken leaf by
# leaf, in the order in which each leaf first appears along the old chain.

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  return [$net getName]
}

# The flop or port that drives an SI pin, through any buffers and inverters.
# The new chains join each SI straight to a QN, and the scan shift
# simulation counts each chain's inversions from the netlist.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list port $net]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      error "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "[$inst getName] ($master) drives a scan input"
    }
    dict set ::scan_buffers [$inst getName] $inst
    set net [[$inst findITerm A] getNet]
  }
}

# Flops of every chain, each with its predecessor
set scan_buffers [dict create]
set next [dict create]
set firsts [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_source [$inst findITerm SI]] kind source
  if {$kind eq "port"} {
    dict set firsts [[lindex [$source getBTerms] 0] getName] $inst
  } else {
    dict set next [$source getName] $inst
  }
}

set removed 0
dict for {port first} $firsts {
  regexp {\[(\d+)\]} $port -> chain
  set members [list $first]
  while {[dict exists $next [[lindex $members end] getName]]} {
    lappend members [dict get $next [[lindex $members end] getName]]
  }

  # Old order: the last flop drives the chain's output buffer
  set output [[[$block findInst scan_out_buffer_$chain] findITerm A] getNet]
  lassign [scan_source [[$block findInst scan_out_buffer_$chain] findITerm A]] kind last
  if {$kind ne "flop" || $last ne [lindex $members end]} {
    error "chain $chain does not end at its output buffer"
  }

  set leaves [dict create]
  set before 0
  set previous_leaf ""
  foreach inst $members {
    set leaf [clock_leaf $inst]
    dict lappend leaves $leaf $inst
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr before
    }
    set previous_leaf $leaf
  }
  set order {}
  dict for {leaf group} $leaves {
    lappend order {*}$group
  }
  if {[llength $order] != [llength $members]} {
    error "chain $chain: [llength $order] flops reordered of [llength $members]"
  }

  # No chain ends on the first stage of a synchronizer.
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }

  # Stitch again from the port, straight from each QN
  set hops 0
  set previous [[$block findBTerm $port] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  # The output buffer is kept from repair, so it is released for the move.
  set buffer [$block findInst scan_out_buffer_$chain]
  set kept [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  set buffer_input [$buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  $buffer setDoNotTouch $kept

  set crossings 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[clock_leaf [lindex $order $index]] ne [clock_leaf [lindex $order [expr {$index - 1}]]]} {
      incr crossings
    }
  }
  puts "Scan chain $chain: [llength $order] flops on [dict size $leaves] clock leaves,\
    hops between leaves $before before, $crossings after"
}

# Buffers and inverters of the old chains left without loads
set found 1
while {$found} {
  set found 0
  dict for {name inst} $scan_buffers {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$input ne "NULL" && [llength [$input getITerms]] == 0} {
        odb::dbNet_destroy $input
      }
      dict unset scan_buffers $name
      incr removed
      set found 1
      break
    }
  }
}
puts "Scan reorder: $removed buffers left without loads removed"
