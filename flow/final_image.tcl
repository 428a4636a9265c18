# Layout picture of mob

# Load the database, then draw it in an offscreen window that runs this script again
if {![gui::enabled]} {
  read_db $::env(MOB_IMAGE_ODB)
  gui::show "source [info script]" false
} else {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution $::env(MOB_IMAGE_RESOLUTION) $::env(MOB_IMAGE)
  puts "Layout picture written to $::env(MOB_IMAGE)"
}
