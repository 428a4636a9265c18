# Timing at each corner of mob

# Annotate each corner from the extracted parasitics
# The stock report reads the file once; read for each corner, the fast corner's hold agrees with sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report setup and hold at each corner
set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach corner $::env(CORNERS) {
  foreach {check side} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    set line [format "%-5s %-5s worst %9.1f ps  total %12.1f ps" $corner $check $slack $total]
    puts "Corner timing: $line"
    puts $report $line
  }
}
close $report
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
