# Layout picture of mob

# Load the database and draw it in a GUI session of its own
if {![gui::enabled]} {
  read_db $::env(PICTURE_ODB)
  gui::show "source [file normalize [info script]]" false
  exit
}

# Show macro outlines and the cells of each unit in its own colour
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
foreach {colour patterns} {
  0 {u_sb.entry_*}
  1 {u_lpt.bank*fill_count* u_lpt.bank*overflow* u_lpt.bank*set_high* u_lpt.bank*set_low* u_lpt.bank*cleared*}
  2 {u_fill.* fill_out_*}
  3 {u_sb.combiner.* l1_wr_*}
  4 {u_lpt.bank*queue* u_lpt.bank*ld_* u_lpt.bank*snoop* u_lpt.bank*fault*}
  5 {u_sb.forward* u_sb.gen_port* fwd*}
} {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $colour
  }
}

# Write the picture
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "Wrote $::env(PICTURE_PNG)"
