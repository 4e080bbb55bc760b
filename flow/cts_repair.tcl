# Timing repair behind the clock tree

# Read the committed constraints again now that the tree stands, so that ports and exceptions see its latency
set ::clock_tree_built 1
read_sdc $::env(SPC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the early leaves, the position link's and the memories' clocks before any repair, so that repair, routing
# and the routed ECO all time the final tree
source $::env(SPC_ROOT)/flow/clock_leaves.tcl

# Repair setup and hold at both corners with the margins of the settings, then give back for power the slack
# that paths hold beyond the recovery margin, and legalise
repair_timing_helper
repair_timing -recover_power 100 -setup_margin $::env(POWER_RECOVERY_MARGIN)
repair_timing_helper -hold
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# List the worst clk paths behind the tree
set reports $::env(REPORTS_DIR)
set stage_name cts
source $::env(SPC_ROOT)/flow/worst_paths.tcl
