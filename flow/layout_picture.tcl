# Layout picture for the run records: cells, macros and the keep-out
# openroad -no_init flow/layout_picture.tcl, under a display (xvfb-run), with
# PICTURE_ODB and PICTURE_PNG set.

read_db $::env(PICTURE_ODB)

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  save_image -resolution 8 $::env(PICTURE_PNG)
}
gui::show $view false
exit
