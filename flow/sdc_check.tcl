# Constraint check of one mode on the synthesized netlist

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(MOB_FLOW)/plan.tcl
source $::env(MOB_FLOW)/checks.tcl

read_db $::env(RESULTS_DIR)/1_synth.odb
puts "Reading $::env(MOB_CHECK_SDC)"
read_sdc $::env(MOB_CHECK_SDC)
mob_check_constraints [file rootname [file tail $::env(MOB_CHECK_SDC)]]
