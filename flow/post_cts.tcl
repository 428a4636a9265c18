# Timing repair after the clock tree of mob

# Read the constraints again, so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(MOB_FUNC_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
