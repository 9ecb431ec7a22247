# ===========================================================================
# cts.tcl  SRAM clock pins off the tree before it is built
# ===========================================================================

# The tree builder would put the ten macros on a tree of their own, clocked
# well before the flops. Their clock pins leave the net here and join the
# register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set ::sram_clock_net [[$iterm getNet] getName]
  $iterm disconnect
  lappend ::sram_clock_pins [$inst getName]
}
puts "SRAM clock pins taken off $::sram_clock_net: [llength $::sram_clock_pins]"
if {[llength $::sram_clock_pins] != 10} {
  error "expected 10 SRAM clock pins"
}

# Clock wires are routed on M4 and M5, so they are estimated as M5.
set_wire_rc -clock -layer M5
