# LAYOUT PICTURE OF RELEASE 1.1
# The routing view as for release 1.0, with the spare and tie cells highlighted, about 560 pixels
# wide, for runs/.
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
  select -type Inst -name "spare_.*" -highlight 0
  save_image -resolution $::picture_resolution $::env(PICTURE_PNG)
} false
