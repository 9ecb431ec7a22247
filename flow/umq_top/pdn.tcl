# =============================================================================
# pdn.tcl  Power grid of umq_top
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------
# Rails on M1 and M2 feed the spine's cells through M5 straps. M6 and M7
# straps cross the whole die, over the slices too, and carry the M8 and M9
# mesh down to both.
# The M8 and M9 mesh stands at a 21.6 um pitch: at 43.2 um, with each
# slice's current spread over its M5 pins, the drop read 2.26% on VDD and
# 2.43% on VSS against the top's 1.5%, most of it in M8 and M7.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16  -pitch 21.6 -offset 4.32
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.08  -pitch 21.6 -offset 8.64
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.08  -pitch 21.6 -offset 8.64

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# The default cut arrays between M6 and M7, and between M8 and M9, break the
# via spacing rules of the kit, so their cuts are spread out.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Slice supply pins
# -----------------------------------------------------------------------------
# Each slice brings its supply up on M5; the top's M6 straps land on it.
define_pdn_grid -name slices -macro -cells {umq_slice} -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid slices -layers {M5 M6}
