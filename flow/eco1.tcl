# Functional ECO of release 1.1

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set prefix eco1_

# Follow the edits in the global router
global_route -start_incremental

# Note the cells that drive nothing already, which the sweep below leaves alone
set idle {}
foreach inst [$block getInsts] {
  set outputs 0
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
  }
  if {$outputs && !$used} { dict set idle [$inst getName] 1 }
}
puts "ECO: [dict size $idle] cells of release 1.0 drive nothing"

# Read the changed constraints and the patch
read_sdc $::env(SPC_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH)
puts "ECO: [llength $eco_cells] cells to add, [llength $eco_rewired] inputs to rewire"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "ECO: no instance $name in the database" }
  return $inst
}

proc old_net {spec} {
  set slash [string last / $spec]
  set inst [find_inst [string range $spec 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $spec [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO: $spec has no net" }
  return [$iterm getNet]
}

# Escape the brackets of a netlist name as the database holds them, so that a bit index is not read as a bus
proc escaped {name} {
  return [string map [list "\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"] $name]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net_name [escaped $::prefix[string map {/ _} $name]]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  return $net
}

# Release the launch nets and cells that the ECO rewires, which release 1.0 marked dont_touch
foreach item $eco_rewired {
  lassign $item name pin
  set iterm [[find_inst $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    puts "ECO: release dont_touch on net [$net getName]"
  }
}
foreach item $eco_cells {
  foreach {pin kind value} [lindex $item 3] {
    if {$kind ne "old"} continue
    set net [old_net $value]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      puts "ECO: release dont_touch on net [$net getName]"
    }
  }
}

# Create the cells, with scan flops in place of plain ones
set scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1
                  sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set added {}
set by_patch {}
set registers {}
set touched {}
foreach item $eco_cells {
  lassign $item name master role pins
  if {[dict exists $scan_masters $master]} {
    set master [dict get $scan_masters $master]
    lappend registers $name
  }
  set cell_name [escaped [expr {$role eq "seed" ? $name : "$prefix$name"}]]
  set inst [odb::dbInst_create $block [$db findMaster $master] $cell_name]
  if {$inst eq "NULL"} { error "ECO: cannot create $cell_name ($master)" }
  foreach {pin kind value} $pins {
    switch $kind {
      new { [$inst findITerm $pin] connect [new_net $value] }
      old { [$inst findITerm $pin] connect [old_net $value] }
      clock {}
      default { error "ECO: unknown source $kind on $name/$pin" }
    }
    if {$kind ne "clock"} { dict set touched [[[$inst findITerm $pin] getNet] getName] 1 }
  }
  dict set added [$inst getName] $inst
  dict set by_patch $name $inst
}
puts "ECO: created [dict size $added] cells, [llength $registers] of them scan flops"

# Rewire the inputs of pads and registers whose logic changed
foreach item $eco_rewired {
  lassign $item name pin net
  set iterm [[find_inst $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [new_net $net]
}

# Keep each position-link register's output for its own path, as release 1.0 does: other new loads go behind the
# register's tap buffer, which already carries its other loads
foreach tap [$block getInsts] {
  if {![string match po_launch_tap_* [$tap getName]]} continue
  set q_net [[$tap findITerm A] getNet]
  set tap_net [[$tap findITerm X] getNet]
  foreach iterm [$q_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $tap} continue
    if {[string match u_core.u_po_delay.* [[$iterm getInst] getName]]} continue
    if {![dict exists $added [[$iterm getInst] getName]] && ![string match $prefix* [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $tap_net
    dict set touched [$q_net getName] 1
    dict set touched [$tap_net getName] 1
    puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved behind [$tap getName]"
  }
}

# Remove the logic that drives nothing now, which includes release 1.0's launch buffers
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]] || [string match $prefix* [$inst getName]]} continue
    if {[dict exists $idle [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[regexp {sdfr|dfr|dll|dlh|slgcp|lgcp} [$master getName]]} continue
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
    }
    if {!$outputs || $used} continue
    lappend removed "[$inst getName] [$master getName]"
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      puts "ECO: release dont_touch on cell [$inst getName]"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] isDoNotTouch]} {
        [$iterm getNet] setDoNotTouch 0
        puts "ECO: release dont_touch on net [[$iterm getNet] getName]"
      }
      dict set touched [[$iterm getNet] getName] 1
      if {[$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    set sweeping 1
  }
}
puts "ECO: removed [llength $removed] cells that drive nothing"
foreach item $removed { puts "ECO: removed $item" }

# Aim each new cell at the middle of the pins that it connects, over a few passes so that chains settle. On a
# net of many pins a load looks only at the driver. The nets of new registers and tie cells steer only their
# driver, so that the delay line stays between its registers and pads and the select goes to the multiplexers. A
# multiplexer's select pins steer nothing, so that the data multiplexers stay on their data paths.
proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set steering {}
dict for {name inst} $added {
  set master [[$inst getMaster] getName]
  if {![regexp {sdfr|sg13g2_tie} $master]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set steering [[$iterm getNet] getName] $inst }
  }
}
set aim {}
for {set pass 0} {$pass < 10} {incr pass} {
  dict for {name inst} $added {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[dict exists $steering [$net getName]] && [dict get $steering [$net getName]] ne $inst} continue
      if {[regexp {^sg13g2_mux} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {S S0 S1}} continue
      set others [$net getITerms]
      if {[llength $others] > 24 && ![$iterm isOutputSignal]} {
        set others [lmap other $others { expr {[$other isOutputSignal] ? $other : [continue]} }]
      }
      foreach other $others {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $aim [$peer getName]]} {
          lassign [dict get $aim [$peer getName]] px py
        } elseif {[$peer isPlaced]} {
          lassign [iterm_centre $other] px py
        } else {
          continue
        }
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
    if {$count} { dict set aim [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]] }
  }
}
set unaimed [lmap inst [dict values $added] { expr {[dict exists $aim [$inst getName]] ? [continue] : [$inst getName]} }]
if {[llength $unaimed]} { error "ECO: [llength $unaimed] new cells have no placed neighbour, such as [lrange $unaimed 0 4]" }

# Index the fill cells of each row, which are the only cells that a new cell may take the place of
set fill_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y cells} $fill_rows { dict set fill_rows $y [lsort -integer -index 0 $cells] }
set row_of {}
foreach row [$block getRows] {
  dict set row_of [[$row getBBox] yMin] $row
}

# Place a cell on the nearest run of fill cells that is wide enough, and remove the fill in its way
set fill_removed 0
set moved_far 0
proc place_on_fill {inst aim_x aim_y} {
  global fill_rows row_of fill_removed moved_far dbu
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach y [lsort -integer [dict keys $fill_rows]] {
    set dy [expr {abs($y - $aim_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    if {![dict exists $row_of $y]} continue
    set row [dict get $row_of $y]
    set origin [[$row getBBox] xMin]
    set site [[$row getSite] getWidth]
    set run_start ""
    set run_end ""
    foreach cell [concat [dict get $fill_rows $y] [list {-1 -1 {}}]] {
      lassign $cell x0 x1
      if {$run_start ne "" && $x0 == $run_end} {
        set run_end $x1
        continue
      }
      if {$run_start ne "" && $run_end - $run_start >= $width} {
        set x [expr {$aim_x - $width / 2}]
        set x [expr {max($run_start, min($run_end - $width, $x))}]
        set x [expr {$origin + int(round(double($x - $origin) / $site)) * $site}]
        if {$x < $run_start} { incr x $site }
        if {$x + $width > $run_end} { incr x -$site }
        if {$x >= $run_start && $x + $width <= $run_end} {
          set cost [expr {abs($x + $width / 2 - $aim_x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $x] }
        }
      }
      set run_start $x0
      set run_end $x1
    }
  }
  if {$best eq ""} { error "ECO: no room for [$inst getName]" }
  lassign $best cost y x
  if {$cost > 100 * $dbu} { incr moved_far }

  # Remove the fill cells under the new cell and place it
  set kept {}
  foreach cell [dict get $fill_rows $y] {
    lassign $cell x0 x1 fill
    if {$x1 > $x && $x0 < $x + $width} {
      odb::dbInst_destroy $fill
      incr fill_removed
    } else {
      lappend kept $cell
    }
  }
  dict set fill_rows $y $kept
  set row [dict get $row_of $y]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
dict for {name inst} $added {
  lassign [dict get $aim [$inst getName]] aim_x aim_y
  place_on_fill $inst $aim_x $aim_y
}
puts "ECO: placed [dict size $added] cells, removing $fill_removed fill cells, $moved_far more than 100 um from their aim"

# Hang each new register on a leaf of its clock near it, one that has room under the fanout limit. The new
# registers load on every edge, so only leaves with no clock gate above them serve, and a net that drives clock
# gates is no leaf: its registers would lead the tree. A new leaf copies a leaf buffer that drives no clock gate,
# so that it sits at the depth of the tree's leaves, and stands beside that leaf, so that the parent's wire stays
# as it was and the leaves beside it keep their timing; the new leaf drives the wire to its registers.
set leaf_reach 60
proc leaf_load {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
proc gated {net} {
  global gated_nets
  set name [$net getName]
  if {[dict exists $gated_nets $name]} { return [dict get $gated_nets $name] }
  set result 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {lgcp} $master]} {
      set result 1
    } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
      set result [gated [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  dict set gated_nets $name $result
  return $result
}
set gated_nets {}
proc drives_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {lgcp} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A new load on a net that a pad drives joins the nearest net of release 1.0's buffer and inverter tree below the
# pad that carries the pad's own polarity, so that the pad's core pin keeps its short wire and its slew
proc buffer_tree {net {inverted 0}} {
  global added
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dict exists $added [[$iterm getInst] getName]]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      set out [[$iterm getInst] findITerm X]
      set flip 0
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set out [[$iterm getInst] findITerm Y]
      set flip 1
    } else {
      continue
    }
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set polarity [expr {$inverted ^ $flip}]
    if {!$polarity} { lappend nets [$out getNet] }
    lappend nets {*}[buffer_tree [$out getNet] $polarity]
  }
  return $nets
}
foreach net [$block getNets] {
  set pad_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_IOPad} [[[$iterm getInst] getMaster] getName]]} { set pad_pin $iterm }
  }
  if {$pad_pin eq ""} continue
  set tree [buffer_tree $net]
  if {![llength $tree]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $added [[$iterm getInst] getName]]} continue
    set here [iterm_centre $iterm]
    set best ""
    foreach branch $tree {
      if {[leaf_load $branch] >= 8} continue
      foreach other [$branch getITerms] {
        if {[$other isOutputSignal]} { set cost [distance $here [iterm_centre $other]] }
      }
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $branch] }
    }
    if {$best eq ""} { error "ECO: no buffer below [[$pad_pin getInst] getName] has room for [[$iterm getInst] getName]" }
    set branch [lindex $best 1]
    $iterm disconnect
    $iterm connect $branch
    dict set touched [$net getName] 1
    dict set touched [$branch getName] 1
    puts [format "ECO: %s/%s moved from %s's pin to %s, driver %.0f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [[$pad_pin getInst] getName] [$branch getName] [expr {[lindex $best 0] / double($dbu)}]]
  }
}

# Hang the new registers
set leaf_buffers 0
set new_leaves {}
set new_leaf_sites {}
foreach item $eco_clocks {
  lassign $item name peers
  set inst [dict get $by_patch $name]
  set here [iterm_centre [$inst findITerm CLK]]
  set best ""
  set nearest ""
  set candidates $new_leaves
  foreach peer $peers {
    set clock_pin [[find_inst $peer] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [gated [$clock_pin getNet]]} continue
    lappend candidates [$clock_pin getNet]
  }
  foreach net [lsort -unique $candidates] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set cost [distance $here [iterm_centre $driver]]
    set reach $cost
    if {[dict exists $new_leaf_sites [$net getName]]} {
      # A new leaf serves registers near the register that it was made for
      set reach [distance $here [dict get $new_leaf_sites [$net getName]]]
    }
    set input [[$driver getInst] findITerm A]
    set parent [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    if {[drives_gate $net]} continue
    if {$parent ne "NULL" && [leaf_load $parent] < 8 && ($nearest eq "" || $cost < [lindex $nearest 0])} {
      set nearest [list $cost $driver]
    }
    if {[leaf_load $net] >= 8} continue
    if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $net] }
  }

  # Take a leaf of its own, beside the nearest leaf buffer whose parent has room, where no leaf with room is near
  if {$best eq "" || [lindex $best 0] > $leaf_reach * $dbu} {
    if {$nearest eq ""} { error "ECO: no clock leaf of $name's peers has room" }
    set driver [lindex $nearest 1]
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] ${prefix}clock_leaf_$leaf_buffers]
    set leaf [odb::dbNet_create $block ${prefix}clock_leaf_${leaf_buffers}_out]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm [[$driver getMTerm] getName]] connect $leaf
    lassign [iterm_centre $driver] x y
    place_on_fill $buffer $x $y
    dict set added ${prefix}clock_leaf_$leaf_buffers $buffer
    incr leaf_buffers
    dict set touched [[[[$driver getInst] findITerm A] getNet] getName] 1
    set best [list 0 $leaf]
    lappend new_leaves $leaf
    dict set new_leaf_sites [$leaf getName] $here
    puts "ECO: new leaf buffer [$buffer getName] ([[$buffer getMaster] getName]) beside [[$driver getInst] getName]"
  }
  set net [lindex $best 1]
  [$inst findITerm CLK] connect $net
  dict set touched [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set away [distance $here [iterm_centre $iterm]] }
  }
  puts [format "ECO: %s clocked from %s, driver %.0f um away" $name [$net getName] [expr {$away / double($dbu)}]]
}

# Stitch each new register into the scan chain of the nearest register of its clock, ahead of it. Launch
# registers, synchroniser stages and lockup latches are not taken.
foreach item $eco_clocks {
  lassign $item name peers
  set inst [dict get $by_patch $name]
  set here [iterm_centre [$inst findITerm CLK]]
  set best ""
  foreach peer $peers {
    set next [find_inst $peer]
    if {[$next isDoNotTouch] || [regexp {sync|scan_} $peer]} continue
    set sd [$next findITerm SCD]
    if {$sd eq "NULL" || [$sd getNet] eq "NULL"} continue
    set source ""
    foreach iterm [[$sd getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set source [[$iterm getInst] getName] }
    }
    if {[regexp {sync} $source]} continue
    set cost [distance $here [iterm_centre $sd]]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $next] }
  }
  if {$best eq ""} { error "ECO: no scan neighbour for $name" }
  set next [lindex $best 1]
  set sd [$next findITerm SCD]
  set chain_in [$sd getNet]
  set q_net [[$inst findITerm Q] getNet]
  $sd disconnect
  $sd connect $q_net
  [$inst findITerm SCD] connect $chain_in
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  foreach net [list $chain_in $q_net [[$next findITerm SCE] getNet]] { dict set touched [$net getName] 1 }
  puts [format "ECO: %s stitched ahead of %s, %.0f um away" $name [$next getName] [expr {[lindex $best 0] / double($dbu)}]]
}

# Keep the fanout limit of 8. The new loads of a tie net get more tie cells, and those of a net of release 1.0
# that they take over the limit go behind buffers, up to 8 loads on each
set fanout_cells 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [leaf_load $net] <= 8} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set moved {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load_name [[$iterm getInst] getName]
    if {[dict exists $added $load_name] || [string match $prefix* $load_name]} { lappend moved $iterm }
  }
  set moved [lsort -unique $moved]
  set tie [expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
  if {$tie} {
    set master [[$driver getInst] getMaster]
    set moved [lrange $moved 8 end]
  } else {
    set master [$db findMaster sg13g2_buf_2]
  }
  for {set first 0} {$first < [llength $moved]} {incr first 8} {
    set group [lrange $moved $first [expr {$first + 7}]]
    set cell [odb::dbInst_create $block $master ${prefix}fanout_$fanout_cells]
    set out [odb::dbNet_create $block ${prefix}fanout_${fanout_cells}_out]
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [iterm_centre $iterm] px py
      set x [expr {$x + $px / [llength $group]}]
      set y [expr {$y + $py / [llength $group]}]
      $iterm disconnect
      $iterm connect $out
    }
    if {!$tie} { [$cell findITerm A] connect $net }
    [$cell findITerm [expr {$tie ? [[$driver getMTerm] getName] : "X"}]] connect $out
    place_on_fill $cell $x $y
    dict set added ${prefix}fanout_$fanout_cells $cell
    dict set touched [$out getName] 1
    incr fanout_cells
    puts "ECO: [llength $group] new loads of $net_name on [$cell getName] ([$master getName])"
  }
}

# Connect the supplies and check that every cell stands legally
global_connect
check_placement

# Reroute the nets whose pins changed
set destroyed 0
dict for {net_name value} $touched {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [dict size $touched] nets touched, wires of $destroyed removed"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the gaps again with fill cells alone, as release 1.0 did after routing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report what changed and the timing of the link
puts "ECO: added [dict size $added] cells, removed [llength $removed] cells and $fill_removed fill cells"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
