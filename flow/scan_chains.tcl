# Scan chain stitching

source $::env(SPC_ROOT)/flow/sync_pairs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chain_count 3
set band [expr {40.0 * $dbu}]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

# Find the pin of the pad that serves a port
proc pad_pin {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "Scan: no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return [$inst findITerm $pin] }
  }
  error "Scan: port $port reaches no pad"
}

# Return the net on a pin, made if the pin has none
proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Trace a clock pin up to the pad, counting inversions. The branch is the first gate of the RTL's clock-gate
# wrappers or the first multiplexer on the way, the domain the last one. Gates that synthesis inferred in the
# always-on units stay on the always-on branch, where the tree balances them and hold repair covers the shift.
proc clock_branch {iterm} {
  set inverted 0
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    switch -glob -- $master {
      sg13g2_inv_*    { set inverted [expr {!$inverted}]; set net [[$driver findITerm A] getNet] }
      sg13g2_buf_*    { set net [[$driver findITerm A] getNet] }
      sg13g2_slgcp_*  {
        if {[string match *u_icg* [$driver getName]]} { lappend cells [$driver getName] }
        set net [[$driver findITerm CLK] getNet]
      }
      default         { lappend cells [$driver getName]; break }
    }
  }
  if {![llength $cells]} { return [list open open $inverted] }
  return [list [lindex $cells 0] [lindex $cells end] $inverted]
}

# Collect the scan flops with their branch, edge and place
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  lassign [clock_branch [$inst findITerm CLK]] source domain inverted
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst "$source/$inverted" $inverted $x $y $domain]
}
set total [llength $flops]
if {$total < $chain_count} { error "Scan: only $total scan flops found" }

# The flops of the link clocks start a chain each, the phase link's the first with its falling-edge capture
# flops ahead and the SPI's the second. Their scan data then crosses into clk once, at a latch named apart.
set leading_ports {ph_clk spi_sclk}
set port_cells [lmap port $leading_ports {
  lmap iterm [[[pad_pin $block $port p2c] getNet] getITerms] { [$iterm getInst] getName }
}]
set leading [lrepeat $chain_count {}]
set others {}
foreach flop $flops {
  set chain -1
  foreach cells $port_cells index [lsearch -all $leading_ports *] {
    if {[lindex $flop 5] in $cells} { set chain $index }
  }
  if {$chain < 0} {
    lappend others $flop
  } else {
    lset leading $chain [concat [lindex $leading $chain] [list $flop]]
  }
}
foreach port $leading_ports chain [lsearch -all $leading_ports *] {
  set falling [llength [lsearch -all -index 2 [lindex $leading $chain] 1]]
  puts "Scan: chain $chain starts with the [llength [lindex $leading $chain]] flops of $port, $falling on the falling edge"
}

# Deal the other flops into chains by x, west first, so that each chain covers one strip of the core
set others [lsort -integer -index 3 $others]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
}
set members $leading
set chain 0
foreach flop $others {
  while {[llength [lindex $members $chain]] >= [lindex $sizes $chain]} { incr chain }
  lset members $chain [concat [lindex $members $chain] [list $flop]]
}

# Order one group's flops in bands of the given height, alternating in x, down or up the core
proc band_order {group_flops band direction} {
  set keyed {}
  foreach flop $group_flops {
    set row [expr {int(floor([lindex $flop 4] / $band))}]
    if {$direction eq "down"} { set row [expr {-$row}] }
    set along [expr {$row % 2 ? -[lindex $flop 3] : [lindex $flop 3]}]
    lappend keyed [list $row $along $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Order each chain group by group. Groups in the west half of the strip go down the core, those in the east
# half come back up, so that a chain starts and ends near the north edge where its pads are.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_flops [lindex $members $chain]
  set groups [dict create]
  foreach flop $chain_flops { dict lappend groups [lindex $flop 1] $flop }
  set xs [lmap flop $chain_flops { lindex $flop 3 }]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set down {}
  set up {}
  set first {}
  dict for {group group_flops} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $group_flops {
      incr sum_x [lindex $flop 3]
      incr sum_y [lindex $flop 4]
    }
    set count [llength $group_flops]
    set entry [list $group [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {[lindex $group_flops 0] in [lindex $leading $chain]} {
      lappend first [list {*}$entry [lindex $group_flops 0 2]]
    } elseif {[lindex $entry 1] < $middle} {
      lappend down $entry
    } else {
      lappend up $entry
    }
  }
  set ordered {}
  foreach entry [lsort -integer -decreasing -index 3 [lsort -integer -decreasing -index 2 $first]] {
    lappend ordered {*}[band_order [dict get $groups [lindex $entry 0]] $band down]
  }
  foreach entry [lsort -integer -decreasing -index 2 $down] {
    lappend ordered {*}[band_order [dict get $groups [lindex $entry 0]] $band down]
  }
  foreach entry [lsort -integer -index 2 $up] {
    lappend ordered {*}[band_order [dict get $groups [lindex $entry 0]] $band up]
  }

  lappend chains $ordered
}

# Put each synchroniser's second stage right behind its first, in the first stage's chain, so that the first
# stage feeds its own second stage and nothing else
proc second_stage_name {name} {
  if {[regexp {^(.*)\.stage1(\\?\[[0-9]+\\?\])?\$} $name -> prefix bit]} { return "$prefix.q$bit" }
  return ""
}
set stage_pairs [dict create]
foreach chain_flops $chains {
  foreach flop $chain_flops {
    set partner [second_stage_name [[lindex $flop 0] getName]]
    if {$partner ne ""} { dict set stage_pairs $partner [[lindex $flop 0] getName] }
  }
}
set seconds [dict create]
set regrouped {}
foreach chain_flops $chains {
  set kept {}
  foreach flop $chain_flops {
    set name [[lindex $flop 0] getName]
    regsub {\$.*$} $name {} base
    if {[dict exists $stage_pairs $base]} {
      dict set seconds [dict get $stage_pairs $base] $flop
    } else {
      lappend kept $flop
    }
  }
  lappend regrouped $kept
}
set chains {}
foreach chain_flops $regrouped {
  set joined {}
  foreach flop $chain_flops {
    lappend joined $flop
    set name [[lindex $flop 0] getName]
    if {[dict exists $seconds $name]} {
      set second [dict get $seconds $name]
      if {[lindex $second 1] ne [lindex $flop 1]} { error "Scan: $name and its second stage are on different clock branches" }
      lappend joined $second
      dict unset seconds $name
    }
  }
  lappend chains $joined
}
if {[dict size $seconds]} { error "Scan: second stages without their first: [dict keys $seconds]" }
puts "Scan: [dict size $stage_pairs] synchroniser stages kept together"

# End each chain on a flop with a real reset, so that scan_out is known from reset on. A flop without reset has
# its reset pin tied high. Synchroniser stages are left where they are.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return 0 }
  foreach load [[$pin getNet] getITerms] {
    if {[$load isOutputSignal] && [string match sg13g2_tie* [[[$load getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_flops [lindex $chains $chain]
  set last [expr {[llength $chain_flops] - 1}]
  set end_group [lindex $chain_flops $last 1]
  set found -1
  foreach pass {same any} {
    for {set index $last} {$index >= 0 && $found < 0} {incr index -1} {
      set flop [lindex $chain_flops $index]
      set name [[lindex $flop 0] getName]
      regsub {\$.*$} $name {} base
      if {[string match *.stage1* $name] || [dict exists $stage_pairs $base]} continue
      if {$pass eq "same" && [lindex $flop 1] ne $end_group} continue
      if {[has_reset [lindex $flop 0]]} { set found $index }
    }
    if {$found >= 0} break
  }
  if {$found < 0} { error "Scan: chain $chain has no flop with a reset to end on" }
  set flop [lindex $chain_flops $found]
  lset chains $chain [concat [lreplace $chain_flops $found $found] [list $flop]]
  puts "Scan: chain $chain ends on [[lindex $flop 0] getName], [expr {$last - $found}] places from the end"
}

# Scan enable from the core side of its pad
set enable_net [pin_net $block [pad_pin $block scan_en p2c] scan_enable]

# Stitch each chain from its scan_in pad to its scan_out pad. A lockup latch, open while the clock of its
# rising-edge neighbour is low, goes wherever the branch or the edge changes, so that shift holds across the
# skew between branches. It is placed at the flop it feeds, because its output has only half a cycle in
# functional mode and its input a whole one.
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous {}
  set data [pin_net $block [pad_pin $block "scan_in\[$chain\]" p2c] "scan_in_core_$chain"]
  foreach flop [lindex $chains $chain] {
    lassign $flop inst group inverted
    if {$previous ne "" && [lindex $previous 1] ne $group} {
      set launch [lindex $previous 0]
      set clock_pin [expr {[lindex $previous 2] == $inverted ? [$launch findITerm CLK] : [$inst findITerm CLK]}]
      set kind [expr {[lindex $previous 5] eq [lindex $flop 5] ? "lockup" : "cross"}]
      set latch [odb::dbInst_create $block $latch_master "scan_${kind}_$latches"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$latches"]
      set tie_net [odb::dbNet_create $block "scan_lockup_high_$latches"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [$clock_pin getNet]
      [$latch findITerm D] connect $data
      set data [odb::dbNet_create $block "scan_lockup_out_$latches"]
      [$latch findITerm Q] connect $data
      set sink_box [$inst getBBox]
      foreach cell [list $latch $tie] {
        $cell setLocation [$sink_box xMin] [$sink_box yMin]
        $cell setPlacementStatus PLACED
      }
      incr latches
    }
    [$inst findITerm SCD] connect $data
    [$inst findITerm SCE] connect $enable_net
    set data [pin_net $block [$inst findITerm Q] "[$inst getName]_scan_q"]
    set previous $flop
  }

  # Hand the end of the chain to its output pad in place of the tie that the RTL gives it
  set out_pin [pad_pin $block "scan_out\[$chain\]" c2p]
  set tied [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $data
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  set first_name [[lindex $chains $chain 0 0] getName]
  set last_name [[lindex $chains $chain end 0] getName]
  puts "Scan: chain $chain has [llength [lindex $chains $chain]] flops, from $first_name to $last_name"
}
puts "Scan: $latches lockup latches where a chain changes clock branch or edge"

# Keep repair off each synchroniser's inner net, now that the stitch has joined it to the second stage's scan
# input too. The hold repair after global routing once put a buffer there, at its 0.1 ns margin.
foreach first $::sync_first_stages {
  set net [[$first findITerm Q] getNet]
  if {$net eq "NULL"} { error "Synchronisers: [$first getName] drives no net" }
  $net setDoNotTouch 1
}
puts "Synchronisers: [llength $::sync_first_stages] inner nets kept from repair"
