# Routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc

# Read the committed constraints behind the tree, as the clock stage does
set ::clock_tree_built 1
read_sdc $::env(SPC_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract_args

# Rising clk arrivals at the flops and the SRAM clock pins
proc clk_arrivals {} {
  set flops {}
  set srams {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
    if {$clocks ne "clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend srams [list $arrival $pin]
    } else {
      lappend flops [list $arrival $pin]
    }
  }
  set sum 0.0
  foreach item $flops { set sum [expr {$sum + [lindex $item 0]}] }
  set flops [lsort -real -index 0 $flops]
  return [dict create srams $srams flops $flops mean [expr {$sum / [llength $flops]}] \
    min [lindex $flops 0 0] max [lindex $flops end 0]]
}

proc report_clk {label} {
  set clk [clk_arrivals]
  set sram_times [lmap item [dict get $clk srams] { lindex $item 0 }]
  set low [expr {min([dict get $clk min], [tcl::mathfunc::min {*}$sram_times])}]
  set high [expr {max([dict get $clk max], [tcl::mathfunc::max {*}$sram_times])}]
  puts [format "ECO: %s: flops %.3f to %.3f ns (mean %.3f), SRAMs %.3f to %.3f ns, skew %.3f ns" $label \
    [dict get $clk min] [dict get $clk max] [dict get $clk mean] [tcl::mathfunc::min {*}$sram_times] \
    [tcl::mathfunc::max {*}$sram_times] [expr {$high - $low}]]
  return $clk
}

# Delay the flops that the tree reaches early, at their leaves. The gated solver branch comes out later than
# the map and always-on branches, whose flops then spread the arrivals beyond the plan's share. The position
# link's registers, fixed at their pads on one leaf of their own, are left alone.
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}
set spread_aim $::env(ECO_FLOP_SPREAD)
set buffer_cell $::env(ECO_CLOCK_BUFFER)
set delays 0
follow_edits

# Extract the wires as each round below will, since the first extraction of the loaded design reads the tree
# up to 0.07 ns later at its latest flops
follow_edits -detailed -extract_args $extract_args

# Delay the position link's clock leaf as a whole while its registers lead the latest flops by more than the aim.
# Its cells and nets are kept from repair and the leaf rounds below pass them by, so the buffer goes on the tree's
# net ahead of the leaf buffer, and the ten launch registers move together, as the link's timing needs.
set launch_leaf [[ord::get_db_block] findInst po_launch_leaf]
if {$launch_leaf eq "NULL"} { error "ECO: no po_launch_leaf in the layout" }
for {set round 1} {$round <= 4} {incr round} {
  set clk [clk_arrivals]
  set launch_times {}
  foreach item [dict get $clk flops] {
    lassign $item arrival pin
    if {[string match po_launch_* [get_full_name [get_nets -of_objects $pin]]]} { lappend launch_times $arrival }
  }
  if {[llength $launch_times] != 10} { error "ECO: [llength $launch_times] flops on the launch leaf, not 10" }
  set lead [expr {[dict get $clk max] - [tcl::mathfunc::min {*}$launch_times]}]
  puts [format "ECO: launch round %d: the link's registers lead the latest flop by %.3f ns" $round $lead]
  if {$lead <= $spread_aim} break
  $launch_leaf setDoNotTouch 0
  insert_buffer -buffer_cell $buffer_cell -load_pins [list [get_pins po_launch_leaf/A]] \
    -location [pin_location [get_pins po_launch_leaf/A]] -buffer_name po_launch_delay -net_name po_launch_delay_out
  $launch_leaf setDoNotTouch 1
  incr delays
  set result [follow_edits -detailed -extract_args $extract_args]
  puts "ECO: launch round $round routed: $result"
}

for {set round 1} {$round <= 3} {incr round} {
  set clk [report_clk "leaf round $round"]
  set floor [expr {[dict get $clk max] - $spread_aim}]
  set early [dict create]
  foreach item [dict get $clk flops] {
    lassign $item arrival pin
    if {$arrival >= $floor} continue
    if {[[[sta::sta_to_db_pin $pin] getInst] isDoNotTouch]} continue
    dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
  }
  if {![dict size $early]} break
  dict for {net pins} $early {
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [centre $pins] \
      -buffer_name clock_leaf_delay -net_name clock_leaf_delay_out
    incr delays
  }
  puts "ECO: leaf round $round: [llength [concat {*}[dict values $early]]] flops under [format %.3f $floor] ns\
    delayed on [dict size $early] leaves"
  set result [follow_edits -detailed -extract_args $extract_args]
  puts "ECO: leaf round $round routed: $result"
}
puts "ECO: $delays leaf delays"

# Delay each SRAM clock pin that leads the flops by more than the plan allows. The tree builder balances the
# memories on its placement estimate, and the routed tree reaches them up to 0.4 ns ahead of the flops.
set lead_aim $::env(ECO_SRAM_LEAD)
for {set round 1} {$round <= 3} {incr round} {
  set clk [report_clk "memory round $round"]
  set late [dict get $clk mean]
  set edits 0
  foreach item [dict get $clk srams] {
    lassign $item arrival pin
    if {$late - $arrival <= $lead_aim} continue
    set name [string map {. _ / _ [ _ ] _} [get_full_name [get_cells -of_objects $pin]]]
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [pin_location $pin] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay_out
    puts [format "ECO: delay %s, %.3f ns ahead of the flops' mean" [get_full_name $pin] [expr {$late - $arrival}]]
    incr edits
  }
  if {!$edits} break
  set result [follow_edits -detailed -extract_args $extract_args]
  puts "ECO: memory round $round routed: $result"
}
# Drive a memory that lags the flops' mean from ahead of its own leaf buffer, where that buffer serves it alone.
# The tree builder ends the calibration memory's branch in a buffer of its own behind the late solver branch.
set clk [report_clk "memory lag"]
set edits 0
foreach item [dict get $clk srams] {
  lassign $item arrival pin
  if {$arrival <= [dict get $clk mean]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} { set driver [$load getInst] }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
    puts "ECO: [get_full_name $pin] lags the flops' mean and has no leaf buffer of its own"
    continue
  }
  set upstream [[$driver findITerm A] getNet]
  $iterm disconnect
  $iterm connect $upstream
  puts [format "ECO: %s lags the flops' mean by %.3f ns, its leaf buffer %s removed" [get_full_name $pin] \
    [expr {$arrival - [dict get $clk mean]}] [$driver getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr edits
}
if {$edits} {
  set result [follow_edits -detailed -extract_args $extract_args]
  puts "ECO: memory lag routed: $result"
}
global_route -end_incremental
report_clk "clock done"

# Repair setup and hold on extracted parasitics at both corners, then place and route what changed
follow_edits

# Leave irq out of setup repair. Its path ends in its pad's delay into the board's load, which no repair shortens,
# and the repair stopped at it (-0.103 ns here, +0.047 ns in sign-off's timing of the same build) without
# touching the 64 ends behind it.
set_false_path -setup -to [get_ports irq]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_path_exceptions -setup -to [get_ports irq]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Test mode puts clk on the phase-link and SPI flops through the test-mode multiplexers, so the paths that
# functional mode bounds as crossings into clk are timed for hold in shift mode, across the skew between the
# root-gated groups and those flops (the SPI's held request into the register clock's group missed by up to
# 0.02 ns at the fast corner in one build). Repair their hold with test_mode high and those crossings' hold
# exceptions lifted, then put functional mode back. scan_en stays low, so that the repair still sees the D pins'
# setup checks.
set shift_crossings [list \
  [get_cells {u_core.u_spi.req_toggle* u_core.u_spi.req_write* u_core.u_spi.req_addr* u_core.u_spi.req_wdata*}] \
  [get_cells {u_core.u_ph_rx.wr_gray*}] [get_cells {u_core.u_ph_rx.g_fifo_row*}] \
  [get_cells {u_core.u_clk_rst.u_sync_rst_ph.q*}]]
foreach cells $shift_crossings { unset_path_exceptions -hold -from $cells -to [get_clocks clk] }
set_case_analysis 1 [get_ports test_mode]
puts "ECO: test mode, before hold repair"
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
puts "ECO: test mode, after hold repair"
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports test_mode]
foreach cells $shift_crossings { set_false_path -hold -from $cells -to [get_clocks clk] }
puts "ECO: functional mode again"
report_worst_slack -min -digits 3
set result [follow_edits -detailed -extract_args $extract_args]
puts "ECO: repair routed: $result"
global_route -end_incremental
report_clk "repaired"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
check_placement

# Count the decap, which must come through the ECO whole
set decap 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} { incr decap }
}
if {$decap == 0} { error "ECO: no decap left in the layout" }
puts "ECO: $decap decap cells kept"

write_db $::env(RESULTS_DIR)/5_2_route.odb
