# ===========================================================================
# picture.tcl  Picture of a placed layout from its DEF
# ===========================================================================

foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)

# The rails would hide the cells, so the picture leaves the grid out.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -resolution 0.2 $env(PICTURE)
