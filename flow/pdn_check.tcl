# Power grid and floorplan checks of mob

source $::env(MOB_FLOW)/plan.tcl
source $::env(MOB_FLOW)/checks.tcl

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Supplies
mob_check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Macros
mob_check_macros
