# =============================================================================
# picture.tcl  Image of the placed top
# =============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The image is drawn once the viewer has started.
set draw {
  gui::fit
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.9 $::env(PICTURE_PNG)
}
gui::show $draw false
