# Hand-off views of mob at one corner

source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(CORNERS)
set views $::env(MOB_VIEWS)
set view_mode $::env(MOB_VIEWS_MODE)
puts "Writing views of corner $view_corner, mode $view_mode, to $views"

# Load the routed database with this corner's libraries alone
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract parasitics, once for each corner
if {![file exists $views/mob_$view_corner.spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/mob_$view_corner.spef
}
read_spef $views/mob_$view_corner.spef

# Read the mode's constraints without drivers, with port budgets from the built tree
set ::clock_tree_built 1
read_sdc $views/${view_mode}_undriven.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the constraints of the shift mode alone
# The other views are written in the functional mode.
if {$view_mode eq "shift"} {
  write_sdc -no_timestamp $views/mob_shift.sdc
  puts "Views written for mode shift"
  exit
}

# Write the abstract, netlist and constraints once, with the slow corner
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mob.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/mob.v
  write_sdc -no_timestamp $views/mob_func.sdc
}

# Write the timing model
# The model includes the source latency, so the source latency is zero here.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name mob_$view_corner -cell_name mob $views/mob_$view_corner.lib

puts "Views written for corner $view_corner"
