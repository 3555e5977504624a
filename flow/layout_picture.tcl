# LAYOUT PICTURE
# The routing view of the final database without the supply nets, about 560 pixels wide, for runs/.
read_db $::env(PICTURE_ODB)
set ::picture_resolution 4.5 ;# microns a pixel
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  save_image -resolution $::picture_resolution $::env(PICTURE_PNG)
} false
