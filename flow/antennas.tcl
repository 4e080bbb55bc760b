# Antenna repair after global routing

# Repair with a margin on the ratio, so that the wires of detailed routing do not tip nets back over the limit
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
