# ==============================================================================
# layout_image.tcl: picture of a database for the README
# ==============================================================================

# Run inside the GUI: openroad -no_init -exit flow/layout_image_start.tcl
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
# IMAGE_AREA (x1 y1 x2 y2, um) draws the antenna diodes and macros in a part
# of the block, at IMAGE_RESOLUTION um a pixel; the whole block is drawn at 3.
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/Physical/Antenna" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
} else {
  save_image -resolution 3 $::env(IMAGE)
}
