# Detailed route results of mob

# Count the router's markers by rule and layer
set markers [dict create]
set total 0
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> rule]} {
    set rule [string trim $rule]
    incr total
  } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
    dict incr markers "$rule on $layer"
  }
}
close $report
dict for {name count} $markers {
  puts [format "Router markers: %-40s %d" $name $count]
}
utl::info FLW 1030 "Detailed route left $total markers."
