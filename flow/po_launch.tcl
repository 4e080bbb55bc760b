# Position link launch registers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set ports {po_clk po_frame po_data[0] po_data[1] po_data[2] po_data[3] po_data[4] po_data[5] po_data[6] po_data[7]}

proc microns {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Walk back from a pad input through the buffers and inverters that repair put there, to the register
proc trace_launch {c2p} {
  set chain {}
  set inversions 0
  set net [$c2p getNet]
  while 1 {
    set driver [driver_iterm $net]
    if {$driver eq ""} { error "Launch: [$c2p getInst] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [list $inst $chain $inversions]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      error "Launch: [$inst getName] ($master) lies between a register and [[$c2p getInst] getName]"
    }
    if {[string match sg13g2_inv_* $master]} { incr inversions }
    lappend chain $inst
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    set net [$input getNet]
  }
}

# Find each pad and its launch register
set launches {}
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "Launch: no port $port" }
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad [$iterm getInst] }
  }
  if {$pad eq ""} { error "Launch: no pad on $port" }
  set c2p [$pad findITerm c2p]
  lassign [trace_launch $c2p] flop chain inversions
  if {[string first "u_core.u_po_tx.$port\$" [string map {\\ ""} [$flop getName]]] != 0} {
    error "Launch: $port is driven by [$flop getName], not by its own register in u_core.u_po_tx"
  }
  if {$inversions % 2} { error "Launch: $port is inverted behind [$flop getName]" }
  dict set launches $port [dict create pad $pad c2p $c2p flop $flop chain $chain]
}
puts "Launch: found [dict size $launches] registers"

# Take out the buffers that repair put between each register and its pad, where they drive nothing else
set removed 0
dict for {port launch} $launches {
  set flop [dict get $launch flop]
  set c2p [dict get $launch c2p]
  set q_net [[$flop findITerm Q] getNet]
  if {[$c2p getNet] eq $q_net} continue
  $c2p disconnect
  $c2p connect $q_net
  foreach inst [dict get $launch chain] {
    set out_net [[output_iterm $inst] getNet]
    if {[llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 0} break
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
}
puts "Launch: removed $removed buffers between the registers and their pads"

# Give every register the same cell, the strongest that the link already uses
set masters [lsort -unique [lmap launch [dict values $launches] {[[dict get $launch flop] getMaster] getName}]]
set master_name [lindex [lsort -dictionary $masters] end]
set master [[ord::get_db] findMaster $master_name]
dict for {port launch} $launches {
  set flop [dict get $launch flop]
  if {[[$flop getMaster] getName] ne $master_name && ![$flop swapMaster $master]} {
    error "Launch: [$flop getName] cannot take $master_name"
  }
}
puts "Launch: registers are $master_name (were [join $masters {, }])"

# Move the loads of a net, but those of the instances kept, behind a new buffer
proc split_net {net keep master name} {
  set block [ord::get_db_block]
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $keep} continue
    lappend moved $iterm
  }
  if {![llength $moved]} { return "" }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new_net [odb::dbNet_create $block ${name}_out]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  return $buffer
}

# Split each register's scan and other loads off onto a buffer, so that every register output carries the
# same load. Without this, a scan connection to a far register slows some outputs and not others.
set index 0
dict for {port launch} $launches {
  set flop [dict get $launch flop]
  set q_net [[$flop findITerm Q] getNet]
  dict set launches $port tap [split_net $q_net [list [dict get $launch pad]] sg13g2_buf_1 po_launch_tap_$index]

  # Drive the pad through a strong buffer beside the register, the same in every path, so that the longer
  # wires round the memories barely change the delay or the pad's input edge
  set tap [dict get $launches $port tap]
  dict set launches $port drive [split_net $q_net [list $tap] sg13g2_buf_8 po_launch_drive_$index]
  incr index
}
set taps [llength [lsearch -all -not -exact [lmap launch [dict values $launches] {dict get $launch tap}] ""]]
puts "Launch: $taps registers hand their other loads to a buffer, and every pad is driven through sg13g2_buf_8"

# Delay po_clk through one small buffer ahead of its pad buffer. With matched launches, setup with the light
# po_clk load misses by more than hold with the heavy one, mostly because setup carries 0.21 ns more
# uncertainty, and the buffer centres the two at the slow corner after routing (runs/05-position-link.rst).
# It goes behind the register, so that the register's clock keeps the latency of the others.
set delay_cell sg13g2_buf_1
set clock_tap [dict get $launches po_clk tap]
set delay [split_net [[[dict get $launches po_clk flop] findITerm Q] getNet] [list $clock_tap] $delay_cell \
  po_launch_delay]
dict set launches po_clk delay $delay
puts "Launch: po_clk passes $delay_cell before its pad buffer"

# Rows that reach the east edge of the core. Two profile memories stand against that edge, so some pads face
# a memory and their registers go to the nearest free row above or below it.
set ::po_launch_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] == [$core xMax]} { lappend ::po_launch_rows $row }
}
set ::po_launch_taken {}

proc east_row {y} {
  set best ""
  foreach row $::po_launch_rows {
    if {$row in $::po_launch_taken} continue
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "Launch: no free row at the east edge" }
  lappend ::po_launch_taken $best
  return $best
}

# Place cells side by side in a row, the last one a given distance from the east edge
proc place_east {insts row gap} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set right [expr {[$box xMax] - $gap}]
  foreach inst [lreverse $insts] {
    if {$inst eq ""} continue
    set width [[$inst getMaster] getWidth]
    set x [expr {[$box xMin] + (($right - $width - [$box xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    set right $x
  }
}

# Place each register with its buffers level with its pad input, all at the same distance from the core edge
set gap [expr {4 * $dbu}]
dict for {port launch} $launches {
  set pin_box [[dict get $launch c2p] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set delay [expr {[dict exists $launch delay] ? [dict get $launch delay] : ""}]
  place_east [list [dict get $launch tap] [dict get $launch flop] $delay [dict get $launch drive]] [east_row $y] $gap
}

# Place the clock gates of the data registers beside the po_clk register
set clock_flop [dict get $launches po_clk flop]
set clock_y [lindex [$clock_flop getLocation] 1]
set gates {}
dict for {port launch} $launches {
  set driver [driver_iterm [[[dict get $launch flop] findITerm CLK] getNet]]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && $inst ni $gates} { lappend gates $inst }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
foreach gate $gates {
  place_east [list $gate] [east_row $clock_y] $gap
  puts "Launch: clock gate [$gate getName] beside the po_clk register"
}

# Feed the gates and the po_clk register from one leaf buffer, so that their clocks part only there
set clock_net [[$clock_flop findITerm CLK] getNet]
foreach gate $gates {
  if {[[$gate findITerm CLK] getNet] ne $clock_net} {
    error "Launch: [$gate getName] and the po_clk register are on different clock nets"
  }
}
set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] po_launch_leaf]
set leaf_net [odb::dbNet_create $block po_launch_leaf_out]
[$leaf findITerm A] connect $clock_net
[$leaf findITerm X] connect $leaf_net
foreach inst [concat $gates [list $clock_flop]] {
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $leaf_net
}

# Put the po_clk register behind a clock gate that is always enabled, so that its clock passes the same cells
# as the data registers' clocks and the two arrive together at every corner
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] po_launch_enable]
set tie_net [odb::dbNet_create $block po_launch_enable_high]
[$tie findITerm L_HI] connect $tie_net
set clock_gate [odb::dbInst_create $block [[ord::get_db] findMaster [[[lindex $gates 0] getMaster] getName]] \
  po_launch_clock_gate]
set gated_net [odb::dbNet_create $block po_launch_clock_gate_out]
[$clock_gate findITerm GATE] connect $tie_net
[$clock_gate findITerm SCE] connect $tie_net
[$clock_gate findITerm CLK] connect $leaf_net
[$clock_gate findITerm GCLK] connect $gated_net
set iterm [$clock_flop findITerm CLK]
$iterm disconnect
$iterm connect $gated_net
lappend gates $clock_gate

# Drive each gate's registers through one buffer, a single clock net from there to the registers
set branches {}
foreach gate $gates {
  set branch [split_net [[$gate findITerm GCLK] getNet] {} sg13g2_buf_16 po_launch_branch_[llength $branches]]
  lappend branches $branch
}
set cluster [concat [list $leaf $tie] $gates $branches]
foreach inst $cluster {
  place_east [list $inst] [east_row $clock_y] $gap
}
puts "Launch: leaf [$leaf getName] feeds [llength $gates] clock gates, each driving its registers through a buffer"

# Legalise, then fix the registers and gates where they are
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
set kept $cluster
dict for {port launch} $launches {
  foreach key {flop delay drive} {
    if {[dict exists $launch $key]} { lappend kept [dict get $launch $key] }
  }
}
foreach inst $kept {
  $inst setPlacementStatus FIRM
}

# Connect the supplies of the new cells
global_connect

# Keep repair and the tree builder off the pad connections and the leaf, whose buffers would undo the matching
foreach inst $kept {
  $inst setDoNotTouch 1
  [[output_iterm $inst] getNet] setDoNotTouch 1
}

# Report where each register ended up
dict for {port launch} $launches {
  set flop_box [[dict get $launch flop] getBBox]
  set drive_box [[dict get $launch drive] getBBox]
  set pin_box [[dict get $launch c2p] getBBox]
  set distance [expr {abs([$pin_box xMin] - [$drive_box xMax]) + abs(([$pin_box yMin] + [$pin_box yMax]) / 2
    - ([$drive_box yMin] + [$drive_box yMax]) / 2)}]
  puts [format "Launch: %-11s register at %8s %8s, %6s um of wire to its pad" $port \
    [microns [$flop_box xMin]] [microns [$flop_box yMin]] [microns $distance]]
}
