# Clock leaf delays

source $::env(SPC_ROOT)/flow/clock_arrivals.tcl

set spread_aim $::env(CLOCK_FLOP_SPREAD)
set lead_aim $::env(CLOCK_SRAM_LEAD)
set buffer_cell $::env(CLOCK_LEAF_BUFFER)
set delays 0
report_clk "as built"

# Delay the position link's clock leaf as a whole while its registers lead the latest flops by more than the aim.
# Its cells are kept from repair and the leaf rounds below pass them by, so the buffer goes ahead of the leaf
# buffer and the ten launch registers move together, as the link's timing needs.
set launch_leaf [[ord::get_db_block] findInst po_launch_leaf]
if {$launch_leaf eq "NULL"} { error "Clock leaves: no po_launch_leaf in the layout" }
for {set round 1} {$round <= 6} {incr round} {
  set clk [clk_arrivals]
  set launch_times {}
  foreach item [dict get $clk flops] {
    lassign $item arrival pin
    if {[string match po_launch_* [get_full_name [get_nets -of_objects $pin]]]} { lappend launch_times $arrival }
  }
  if {[llength $launch_times] != 10} { error "Clock leaves: [llength $launch_times] flops on the launch leaf, not 10" }
  set lead [expr {[dict get $clk max] - [tcl::mathfunc::min {*}$launch_times]}]
  puts [format "Clock leaves: launch round %d: the link's registers lead the latest flop by %.3f ns" $round $lead]
  if {$lead <= $spread_aim} break
  $launch_leaf setDoNotTouch 0
  insert_buffer -buffer_cell $buffer_cell -load_pins [list [get_pins po_launch_leaf/A]] \
    -location [pin_location [get_pins po_launch_leaf/A]] -buffer_name po_launch_delay -net_name po_launch_delay_out
  $launch_leaf setDoNotTouch 1
  incr delays
  estimate_parasitics -placement
}

# Delay the flops that the tree reaches early, at their leaves. The gated solver branch comes out later than the
# map and always-on branches, whose flops would otherwise spread the arrivals beyond the plan's share.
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
  puts "Clock leaves: leaf round $round: [llength [concat {*}[dict values $early]]] flops under\
    [format %.3f $floor] ns delayed on [dict size $early] leaves"
  estimate_parasitics -placement
}

# Delay each SRAM clock pin that leads the flops' mean by more than the aim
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
    puts [format "Clock leaves: delay %s, %.3f ns ahead of the flops' mean" [get_full_name $pin] \
      [expr {$late - $arrival}]]
    incr edits
    incr delays
  }
  if {!$edits} break
  estimate_parasitics -placement
}

# Drive a memory that lags the flops' mean from ahead of its own leaf buffer, where that buffer serves it alone.
# The tree builder can end the calibration memory's branch in a buffer of its own behind the late solver branch.
set clk [report_clk "memory lag"]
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
    puts "Clock leaves: [get_full_name $pin] lags the flops' mean and has no leaf buffer of its own"
    continue
  }
  set upstream [[$driver findITerm A] getNet]
  $iterm disconnect
  $iterm connect $upstream
  puts [format "Clock leaves: %s lags the flops' mean by %.3f ns, its leaf buffer %s removed" [get_full_name $pin] \
    [expr {$arrival - [dict get $clk mean]}] [$driver getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  estimate_parasitics -placement
}

puts "Clock leaves: $delays delay buffers"
report_clk "balanced"
