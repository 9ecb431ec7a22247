# ===========================================================================
# supply_check.tcl  Every supply pin on the grid
# ===========================================================================

set block [ord::get_db_block]

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins on no net, such as [lrange $floating 0 4]"
}

# Cells are not placed yet, so only the macros are traced through the metal.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
