# Held-frame ECO on release 3.0's routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design held_frame_start.odb 5_1_grt.sdc

set block [ord::get_db_block]
source $::env(ECO_ROUTING_TCL)

# Open the session that follows the edits
route_edits

# Find the held-frame flag, its next-state net and solve_en
set flop [$block findInst {u_core.u_seq.pending$_DFFE_PP0P_}]
if {$flop eq "NULL"} { error "Held frame: no register u_core.u_seq.pending in the base" }
set flop_d [$flop findITerm D]
set next_net [$flop_d getNet]
set enable_net [$block findNet {u_core.u_csr.ctrl[0]}]
if {$next_net eq "NULL" || $enable_net eq "NULL"} { error "Held frame: the flag's D net or solve_en is missing" }
puts "Held frame: [$flop getName] D on [$next_net getName], solve_en on [$enable_net getName]"

# Gate the flag's next state with solve_en, so that a low solve_en clears it in every cycle
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set gate [odb::dbInst_create $block $gate_master held_frame_gate]
set gated_net [odb::dbNet_create $block held_frame_next]
$flop_d disconnect
$flop_d connect $gated_net
[$gate findITerm A] connect $next_net
[$gate findITerm B] connect $enable_net
[$gate findITerm X] connect $gated_net
global_connect

# Put the gate beside the flag, then place and route what changed
set box [$flop getBBox]
$gate setLocation [$box xMin] [$box yMin]
$gate setPlacementStatus PLACED
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set result [route_edits -detailed -extract_args $extract_args]
puts "Held frame: edits routed: $result"
global_route -end_incremental
set location [$gate getLocation]
puts [format "Held frame: gate held_frame_gate at %.2f %.2f um" [expr {[lindex $location 0] / 1000.0}] \
  [expr {[lindex $location 1] / 1000.0}]]

# Time the result on the committed constraints
set ::clock_tree_built 1
read_sdc $::env(SPC_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics {*}$extract_args
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set flag_d [get_pins {u_core.u_seq.pending$_DFFE_PP0P_/D}]
report_checks -to $flag_d -path_delay max -format full_clock_expanded -digits 3
report_checks -to $flag_d -path_delay min -format full_clock_expanded -digits 3
check_placement

write_db $::env(RESULTS_DIR)/5_2_held_frame.odb
