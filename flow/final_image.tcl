# Layout picture of mob

# Load the database, then draw it in an offscreen window that runs this script again
if {![gui::enabled]} {
  read_db $::env(MOB_IMAGE_ODB)
  gui::show "source [file normalize [info script]]" false
  exit
}

# Show cells, macros and signal wires
# Shape types must be switched on again after hiding everything, or the routed wires are not drawn.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Pins*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Write the picture
save_image -width $::env(MOB_IMAGE_WIDTH) $::env(MOB_IMAGE)
puts "Layout picture written to $::env(MOB_IMAGE)"
