# Antenna repair after global route of mob

# Repair antennas with a margin on the ratio
# The margin leaves room for the wires that detailed routing adds to a net.
repair_antennas -iterations 5 -ratio_margin $::env(MOB_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
