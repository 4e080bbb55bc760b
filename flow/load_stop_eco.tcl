# Load-stop ECO on release 3.1's routed database: a frame accepted while solve_en is low during a load sends the
# sequencer's step register to idle (0). The step's clock gate opens for it and each bit's next state is cleared.

source $::env(SCRIPTS_DIR)/load.tcl
load_design load_stop_start.odb 5_1_grt.sdc

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_ROUTING_TCL)

route_edits

proc load_stop_error {text} { error "Load stop: $text" }

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { load_stop_error "[$inst getName]/$pin has no net" }
  return [$term getNet]
}

# Driver of a net, as an instance
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  load_stop_error "[$net getName] has no driver"
}

# The step register, its bits and its clock gate, reached back from the bits' clock through the tree's buffers
set bits {}
for {set k 0} {$k < 5} {incr k} {
  set flop [$block findInst "u_core.u_seq.step\[$k\]\$_DFFE_PP0P_"]
  if {$flop eq "NULL"} { load_stop_error "no register u_core.u_seq.step\[$k\]" }
  lappend bits $flop
}
set gate_inst [net_driver [[[lindex $bits 0] findITerm CLK] getNet]]
for {set hop 0} {$hop < 4 && [[$gate_inst getMaster] getName] ne "sg13g2_slgcp_1"} {incr hop} {
  set gate_inst [net_driver [[$gate_inst findITerm A] getNet]]
}
if {[[$gate_inst getMaster] getName] ne "sg13g2_slgcp_1"} { load_stop_error "no clock gate above the step register" }

# The gate must clock the five bits and nothing else, since it is opened for them
set sinks {}
set front [list [output_net $gate_inst GCLK]]
while {[llength $front] > 0} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { continue }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend front [output_net $inst X]
    } else {
      lappend sinks "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
set expected {}
foreach flop $bits { lappend expected "[$flop getName]/CLK" }
if {[lsort $sinks] ne [lsort $expected]} { load_stop_error "the clock gate [$gate_inst getName] also clocks: $sinks" }
set enable_old [[$gate_inst findITerm GATE] getNet]
puts "Load stop: clock gate [$gate_inst getName] on [$enable_old getName], sinks [llength $sinks]"

set solve_en [$block findNet {u_core.u_csr.ctrl[0]}]
set frame_ok [$block findNet {u_core.u_ph_rx.rx_frame_ok}]
if {$solve_en eq "NULL" || $frame_ok eq "NULL"} { load_stop_error "solve_en or rx_frame_ok is missing" }
set q {}
foreach flop $bits { lappend q [output_net $flop Q] }

proc add_cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { load_stop_error "cannot add $name" }
  return $inst
}
proc add_net {name} { return [odb::dbNet_create [ord::get_db_block] $name] }
proc join_pin {inst pin net} { [$inst findITerm $pin] connect $net }

# step == S_LOAD (2): bit 1 set, bits 0, 2, 3 and 4 clear; kill_n = !(load && rx_frame_ok && !solve_en)
set decode [add_cell load_stop_decode sg13g2_nor4_1]
set invert [add_cell load_stop_invert sg13g2_inv_1]
set kill [add_cell load_stop_kill sg13g2_nand4_1]
set open [add_cell load_stop_open sg13g2_nand2b_1]
set others_low [add_net load_stop_others_low]
set disabled [add_net load_stop_solve_en_n]
set kill_n [add_net load_stop_kill_n]
set enable_new [add_net load_stop_enable]
join_pin $decode A [lindex $q 0]
join_pin $decode B [lindex $q 2]
join_pin $decode C [lindex $q 3]
join_pin $decode D [lindex $q 4]
join_pin $decode Y $others_low
join_pin $invert A $solve_en
join_pin $invert Y $disabled
join_pin $kill A $others_low
join_pin $kill B [lindex $q 1]
join_pin $kill C $frame_ok
join_pin $kill D $disabled
join_pin $kill Y $kill_n

# Clock gate enable: old enable || !kill_n (nand2b gives A_N || !B)
set gate_pin [$gate_inst findITerm GATE]
$gate_pin disconnect
$gate_pin connect $enable_new
join_pin $open A_N $enable_old
join_pin $open B $kill_n
join_pin $open Y $enable_new

# Each bit's next state ANDed with kill_n, so that the step goes to S_IDLE (0)
set added [list $decode $invert $kill $open]
for {set k 0} {$k < 5} {incr k} {
  set flop [lindex $bits $k]
  set d_pin [$flop findITerm D]
  set d_old [$d_pin getNet]
  if {$d_old eq "NULL"} { load_stop_error "[$flop getName]/D has no net" }
  set clear [add_cell load_stop_clear$k sg13g2_and2_1]
  set d_new [add_net load_stop_next$k]
  $d_pin disconnect
  $d_pin connect $d_new
  join_pin $clear A $d_old
  join_pin $clear B $kill_n
  join_pin $clear X $d_new
  lappend added $clear
}
global_connect

# Start every new cell at the register's bits; the edits' placement legalizes them
set box [[lindex $bits 1] getBBox]
foreach inst $added {
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set result [route_edits -detailed -extract_args $extract_args]
puts "Load stop: edits routed: $result"
global_route -end_incremental
foreach inst $added {
  set location [$inst getLocation]
  puts [format "Load stop: %s %s at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
}

# Time the result on the committed constraints
set ::clock_tree_built 1
read_sdc $::env(SPC_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics {*}$extract_args
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set ends [list [get_pins "[$gate_inst getName]/GATE"]]
foreach flop $bits { lappend ends [get_pins "[$flop getName]/D"] }
foreach end $ends {
  report_checks -to $end -path_delay max -format full_clock_expanded -digits 3
  report_checks -to $end -path_delay min -format full_clock_expanded -digits 3
}
check_placement

write_db $::env(RESULTS_DIR)/5_2_load_stop.odb
