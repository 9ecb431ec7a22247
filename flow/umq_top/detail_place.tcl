# =============================================================================
# detail_place.tcl  Reset synchronizer, regions and port buffers
# =============================================================================

# -----------------------------------------------------------------------------
# Core reset synchronizer
# -----------------------------------------------------------------------------

# rst_n must reach the synchronizer within one core cycle counted from the
# mean clock arrival, which leaves little more than the port's own drive, so
# the synchronizer and every buffer in front of it go next to the pin. The
# detailed placement that follows spreads them to legal sites.
set block [ord::get_db_block]
set port  [$block findBTerm rst_n]
set box   [$port getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [[$block getCoreArea] yMin]

# Buffers from the port to the synchronizer
set moved {}
set stages {}
set nets [list [$port getNet]]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set output {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        lappend output $other
      }
    }
    if {[llength $output] == 1 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend moved $inst
      lappend nets [[lindex $output 0] getNet]
    } else {
      lappend stages $inst
    }
  }
}
if {[llength $stages] == 0} {
  utl::error FLW 950 "rst_n reaches no register"
}

foreach inst [concat $stages $moved] {
  $inst setLocation $pin_x $pin_y
}
utl::info FLW 951 "rst_n: [llength $stages] stages and [llength $moved] buffers moved beside the pin"

# -----------------------------------------------------------------------------
# Regions released
# -----------------------------------------------------------------------------
# The regions hold the spine's modules in their places through global
# placement only. Legalization keeps every other cell out of a region, and
# the buffers that repair adds belong to none, so they were pushed to the
# regions' edges: some paths crossed the south strip four times. From here
# on the cells keep their places without them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Sign-off asks for a buffer between every switching port and the logic.
# Setup repair took some of them out on the event and reset inputs, so they
# are kept as placed from here on.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 952 "port buffers kept: $kept"
