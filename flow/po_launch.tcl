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

# Walk back from a pad input through the delay line's cells and any buffers that repair put there, to the
# register. A multiplexer is followed through its first input, which the reset setting's path takes.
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
    if {![regexp {^sg13g2_(buf|inv|dlygate|mux)} $master]} {
      error "Launch: [$inst getName] ($master) lies between a register and [[$c2p getInst] getName]"
    }
    if {[string match sg13g2_inv_* $master]} { incr inversions }
    lappend chain $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm A0] }
    if {$input eq "NULL"} { error "Launch: [$inst getName] ($master) has no data input to follow" }
    set net [$input getNet]
  }
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc in_delay_line {inst} {
  return [string match u_core.u_po_delay.* [plain_name $inst]]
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

# Release the delay line, which the floorplan kept from buffer removal, for the edits below. Its cells are kept
# again at the end.
foreach inst [$block getInsts] {
  if {[in_delay_line $inst]} { $inst setDoNotTouch 0 }
}

# Take repair's buffers and inverters off the delay line. Each data input of a line cell is joined again to the
# line cell or register ahead of it, and a repair cell is removed once it drives nothing else. A buffer left on one
# multiplexer input alone would give that setting a delay of its own.
proc repair_run {iterm} {
  set run {}
  set net [$iterm getNet]
  while 1 {
    set driver [driver_iterm $net]
    if {$driver eq ""} { error "Launch: [[$iterm getInst] getName] has an undriven input" }
    set inst [$driver getInst]
    if {[in_delay_line $inst] || [$inst findITerm CLK] ne "NULL"} { return [list $run $net] }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      error "Launch: [$inst getName] ([[$inst getMaster] getName]) drives the delay line"
    }
    lappend run $inst
    set net [[$inst findITerm A] getNet]
  }
}
set removed 0
set rejoined 0
set line_cells [lmap inst [$block getInsts] { expr {[in_delay_line $inst] ? $inst : [continue]} }]
foreach inst $line_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A A0 A1 A2 A3}} continue
    lassign [repair_run $iterm] run source
    if {![llength $run]} continue
    set inversions [llength [lmap cell $run { expr {[string match sg13g2_inv_* [[$cell getMaster] getName]] ? 1 : [continue]} }]]
    if {$inversions % 2} { error "Launch: repair inverts [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    $iterm disconnect
    $iterm connect $source
    incr rejoined
    foreach cell $run {
      set out_net [[output_iterm $cell] getNet]
      if {[llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]]} break
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out_net
      incr removed
    }
  }
}
puts "Launch: $rejoined inputs of the delay line joined again, $removed repair cells removed"

# Follow each path again, now through line cells alone
dict for {port launch} $launches {
  lassign [trace_launch [dict get $launch c2p]] flop chain inversions
  if {$flop ne [dict get $launch flop]} { error "Launch: $port changed register" }
  foreach inst $chain {
    if {![in_delay_line $inst]} { error "Launch: [$inst getName] is still on the path of $port" }
  }
  dict set launches $port chain $chain
}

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

# Split each register's scan and other loads off onto a buffer, so that every register output carries only
# its delay line. Without this, a scan connection to a far register slows some outputs and not others.
set index 0
dict for {port launch} $launches {
  set flop [dict get $launch flop]
  set q_net [[$flop findITerm Q] getNet]
  set line {}
  foreach iterm [$q_net getITerms] {
    if {[in_delay_line [$iterm getInst]]} { lappend line [$iterm getInst] }
  }
  if {![llength $line]} { error "Launch: [$flop getName] does not drive the delay line" }
  dict set launches $port tap [split_net $q_net $line sg13g2_buf_1 po_launch_tap_$index]
  incr index
}
set taps [llength [lsearch -all -not -exact [lmap launch [dict values $launches] {dict get $launch tap}] ""]]
puts "Launch: $taps registers hand their other loads to a buffer"

# Take the taps of po_clk's line that its path at the reset setting does not pass, so that the whole line is
# placed in the register's row
set extra {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^u_core\.u_po_delay\.(g_line\[\d+\]\.u_cell|u_mux_high)$} $name]} { lappend extra $inst }
}
if {[llength $extra] != 8} { error "Launch: found [llength $extra] of po_clk's eight further delay line cells" }
set extra [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $extra]
set clock_line [lreverse [dict get $launches po_clk chain]]
set ordered [concat [lrange $extra 0 end-1] [lindex $clock_line 0] [lindex $extra end] [lrange $clock_line 1 end]]
dict set launches po_clk line $ordered
dict for {port launch} $launches {
  if {$port ne "po_clk"} { dict set launches $port line [lreverse [dict get $launch chain]] }
}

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

# Place each register with its delay line level with its pad input, the pad driver at the same distance from
# the core edge in every path
set gap [expr {4 * $dbu}]
dict for {port launch} $launches {
  set pin_box [[dict get $launch c2p] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  place_east [concat [list [dict get $launch tap] [dict get $launch flop]] [dict get $launch line]] [east_row $y] $gap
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
  lappend kept [dict get $launch flop] {*}[dict get $launch line]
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
  set drive_box [[lindex [dict get $launch line] end] getBBox]
  set pin_box [[dict get $launch c2p] getBBox]
  set distance [expr {abs([$pin_box xMin] - [$drive_box xMax]) + abs(([$pin_box yMin] + [$pin_box yMax]) / 2
    - ([$drive_box yMin] + [$drive_box yMax]) / 2)}]
  puts [format "Launch: %-11s register at %8s %8s, %6s um of wire to its pad" $port \
    [microns [$flop_box xMin]] [microns [$flop_box yMin]] [microns $distance]]
}
