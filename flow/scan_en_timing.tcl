# scan_en timing in scan shift

source $::env(SCRIPTS_DIR)/load.tcl

# Load the final database with the views' parasitics at each corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(MOB_SCAN_EN_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  set spef $::env(MOB_VIEWS)/mob_$corner.spef
  if {![file readable $spef]} {
    utl::error FLW 960 "scan-en: no parasitics of corner $corner at $spef; write the views first."
  }
  read_spef -corner $corner $spef
}

# Scan enables of the flops and clock gates
set port [get_ports scan_en]
set enables [get_pins -quiet */SE]
set kinds [dict create]
foreach pin $enables {
  dict incr kinds [expr {[string match ICG* [[[$pin instance] cell] name]] ? "clock gates" : "flops"}]
}
puts [format "scan-en: %d SE pins, %d of scan flops and %d of clock gates" [llength $enables] \
  [expr {[dict exists $kinds flops] ? [dict get $kinds flops] : 0}] \
  [expr {[dict exists $kinds {clock gates}] ? [dict get $kinds {clock gates}] : 0}]]
if {[llength $enables] == 0} {
  utl::error FLW 961 "scan-en: the design has no SE pin."
}

# Worst slack from scan_en at each corner, and how many endpoints have a timed path
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set paths [find_timing_paths -from $port -to $enables -path_delay $delay -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {[llength $paths] == 0} {
      utl::error FLW 962 "scan-en: no $check path from scan_en is timed at $corner."
    }
    set worst [lindex $paths 0]
    set timed [dict create]
    set failing [dict create]
    foreach path $paths {
      set name [get_full_name [$path pin]]
      dict set timed $name 1
      if {[$path slack] < [$worst slack]} {
        set worst $path
      }
      if {[$path slack] < 0} {
        dict set failing $name 1
      }
    }
    puts [format "scan-en: %-5s %-5s %5d of %d enable pins timed from scan_en, worst %8.1f ps at %s, %d failing" \
      $corner $check [dict size $timed] [llength $enables] [sta::time_sta_ui [$worst slack]] \
      [get_full_name [$worst pin]] [dict size $failing]]
  }
}
report_checks -from $port -path_delay min -corner fast -fields {slew cap fanout} -digits 1
