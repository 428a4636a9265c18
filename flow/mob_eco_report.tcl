# Slack reports of the ECO revision's layout stage (flow/mob_eco.tcl and flow/mob_eco_tail.tcl)

# Worst setup and hold slack from the way SRAM outputs into the bank fault registers, where the hit fold ends
proc mob_fold_slack {label} {
  set rams [get_cells -filter "ref_name == fakeram7_128x64" *]
  set outputs [get_pins -of_objects $rams -filter "direction == output"]
  set folds {}
  foreach cell [get_cells *] {
    if {[regexp {u_bank\.fault\S*_reg$} [get_full_name $cell]]} {
      lappend folds {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  foreach corner $::env(CORNERS) {
    set figures {}
    foreach delay {max min} {
      set paths [find_timing_paths -from $outputs -to $folds -path_delay $delay -scenes $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        utl::error FLW 970 "No path from the way SRAM outputs to the fault registers at $corner."
      }
      lappend figures [sta::time_sta_ui [[lindex $paths 0] slack]]
    }
    puts [format "ECO fold slack %s: %-5s setup %7.1f ps  hold %7.1f ps  (%d SRAM pins, %d fault register inputs)" \
      $label $corner {*}$figures [llength $outputs] [llength $folds]]
  }
}

proc mob_report_corners {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s: %-5s setup %8.1f ps (total %10.1f)  hold %8.1f ps (total %10.1f)" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
