# Decap cells

# Place decap ahead of detailed routing, where the router sees it. Placed after routing, as fill, decap breaks
# the kit's rule M1.b. The capacitances are those of flow/decap.sp at the typical corner.
#
# Part of the target follows each region's switching current: the core is cut into decap_bins x decap_bins
# regions, and decap_current_share of the target is shared out among them by the internal and switching power of
# their cells, as the timer gives it at this stage (its default activities, the same as the static drop analysis
# below sees). Each region's share goes on its free sites, row by row in turn, so that it spreads over the region.
# The rest goes where the static drop is largest (insert_decap).
set decap_bins 8
set decap_current_share 0.5
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}

set target [expr {double($::env(DECAP_TARGET_PF))}]

# The static part first, where the drop is largest. insert_decap refuses to run beside cells of the fill class,
# which decap cells are, so it comes ahead of the current part.
global_connect
analyze_power_grid -net VDD
insert_decap -target_cap [expr {$target * (1.0 - $decap_current_share)}] -cells $decap_cells
global_connect

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set bin_w [expr {double([$core dx]) / $decap_bins}]
set bin_h [expr {double([$core dy]) / $decap_bins}]
proc decap_bin {x y} {
  upvar core_x0 core_x0 core_y0 core_y0 bin_w bin_w bin_h bin_h decap_bins decap_bins
  set i [expr {min($decap_bins - 1, max(0, int(($x - $core_x0) / $bin_w)))}]
  set j [expr {min($decap_bins - 1, max(0, int(($y - $core_y0) / $bin_h)))}]
  return [expr {$j * $decap_bins + $i}]
}

# Power of the standard cells in each region
set scene [sta::cmd_scene]
set bin_power [lrepeat [expr {$decap_bins * $decap_bins}] 0.0]
set total_power 0.0
foreach cell [get_cells *] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} { continue }
  lassign [sta::instance_power $cell $scene] internal switching
  set power [expr {$internal + $switching}]
  set box [$inst getBBox]
  set bin [decap_bin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lset bin_power $bin [expr {[lindex $bin_power $bin] + $power}]
  set total_power [expr {$total_power + $power}]
}
if {$total_power <= 0.0} { error "Decap: the timer gives the standard cells no power" }

# Occupied spans of every row: placed instances, macros over several rows, and placement blockages
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list $row [$box xMin] [$box xMax] [$box yMax] {}]
}
set row_ys [lsort -integer [dict keys $rows]]
proc decap_occupy {x0 y0 x1 y1} {
  upvar rows rows row_ys row_ys
  foreach y $row_ys {
    lassign [dict get $rows $y] row rx0 rx1 ry1 spans
    if {$y < $y1 && $ry1 > $y0 && $x0 < $rx1 && $x1 > $rx0} {
      lappend spans [list $x0 $x1]
      dict set rows $y [list $row $rx0 $rx1 $ry1 $spans]
    }
  }
}
set row_height [expr {[lindex [dict get $rows [lindex $row_ys 0]] 3] - [lindex $row_ys 0]}]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  if {[$box dy] <= $row_height} {
    set y [$box yMin]
    if {[dict exists $rows $y]} {
      lassign [dict get $rows $y] row rx0 rx1 ry1 spans
      lappend spans [list [$box xMin] [$box xMax]]
      dict set rows $y [list $row $rx0 $rx1 $ry1 $spans]
      continue
    }
  }
  decap_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  decap_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free site-aligned gaps of each row, cut at the regions' edges: bin -> {row y x0 x1 ...}
set site_w [[[lindex [dict get $rows [lindex $row_ys 0]] 0] getSite] getWidth]
set bin_gaps [dict create]
foreach y $row_ys {
  lassign [dict get $rows $y] row rx0 rx1 ry1 spans
  set x $rx0
  foreach span [concat [lsort -integer -index 0 $spans] [list [list $rx1 $rx1]]] {
    lassign $span s0 s1
    if {$s0 > $x} {
      set g0 [expr {$rx0 + (($x - $rx0 + $site_w - 1) / $site_w) * $site_w}]
      set g1 [expr {$rx0 + (($s0 - $rx0) / $site_w) * $site_w}]
      while {$g1 - $g0 >= 4 * $site_w} {
        set bin [decap_bin $g0 $y]
        set edge [expr {$core_x0 + round((($bin % $decap_bins) + 1) * $bin_w)}]
        set end [expr {min($g1, $rx0 + (($edge - $rx0) / $site_w) * $site_w)}]
        if {$end <= $g0} { set end $g1 }
        dict lappend bin_gaps $bin [list $row $y $g0 $end]
        set g0 $end
      }
    }
    set x [expr {max($x, $s1)}]
  }
}

# Share out the current part and place it, one cell a gap in turn within each region. What a region has no room
# for is shared out again among the regions with room left, by their power, in up to three more rounds.
set masters {}
foreach {name cap} $decap_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "Decap: no master $name" }
  lappend masters [list $master [expr {[$master getWidth] / $site_w}] $cap]
}
set placed_cap 0.0
set placed_count 0
set budgets {}
for {set bin 0} {$bin < $decap_bins * $decap_bins} {incr bin} {
  lappend budgets [expr {$target * $decap_current_share * [lindex $bin_power $bin] / $total_power}]
}
set region_cap [lrepeat [expr {$decap_bins * $decap_bins}] 0.0]
for {set round 0} {$round < 4} {incr round} {
  set short 0.0
  set room_power 0.0
  for {set bin 0} {$bin < $decap_bins * $decap_bins} {incr bin} {
    set budget [lindex $budgets $bin]
    set gaps [expr {[dict exists $bin_gaps $bin] ? [dict get $bin_gaps $bin] : {}}]
    set bin_cap 0.0
    set progress 1
    while {$bin_cap < $budget && $progress} {
      set progress 0
      set next {}
      foreach gap $gaps {
        lassign $gap row y g0 g1
        if {$bin_cap < $budget} {
          set free_sites [expr {($g1 - $g0) / $site_w}]
          foreach entry $masters {
            lassign $entry master sites cap
            if {$free_sites >= $sites} {
              set inst [odb::dbInst_create $block $master "decap_current_${placed_count}"]
              $inst setOrient [$row getOrient]
              $inst setLocation $g0 $y
              $inst setPlacementStatus FIRM
              set g0 [expr {$g0 + $sites * $site_w}]
              set bin_cap [expr {$bin_cap + $cap}]
              incr placed_count
              set progress 1
              break
            }
          }
        }
        if {$g1 - $g0 >= 4 * $site_w} { lappend next [list $row $y $g0 $g1] }
      }
      set gaps $next
    }
    dict set bin_gaps $bin $gaps
    lset region_cap $bin [expr {[lindex $region_cap $bin] + $bin_cap}]
    set placed_cap [expr {$placed_cap + $bin_cap}]
    set short [expr {$short + max(0.0, $budget - $bin_cap)}]
    if {[llength $gaps]} { set room_power [expr {$room_power + [lindex $bin_power $bin]}] }
  }
  if {$short < 0.5 || $room_power <= 0.0} { break }
  set budgets {}
  for {set bin 0} {$bin < $decap_bins * $decap_bins} {incr bin} {
    set room [expr {[llength [dict get $bin_gaps $bin]] > 0}]
    lappend budgets [expr {$room ? $short * [lindex $bin_power $bin] / $room_power : 0.0}]
  }
}
for {set bin 0} {$bin < $decap_bins * $decap_bins} {incr bin} {
  puts [format "Decap: region %d,%d %.1f%% of the cells' power, %.2f pF by current" [expr {$bin % $decap_bins}] \
    [expr {$bin / $decap_bins}] [expr {100.0 * [lindex $bin_power $bin] / $total_power}] [lindex $region_cap $bin]]
}
puts [format "Decap: %d cells, %.1f pF by switching current" $placed_count $placed_cap]
global_connect

# Fix the decap where it stands and count it. The kit's decap cells share the fill cells' LEF class, and the
# routed ECO's incremental placement takes out every such cell that is not fixed.
set count 0
set total_cap 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_decap_* $name]} {
    $inst setPlacementStatus FIRM
    incr count
    set total_cap [expr {$total_cap + [dict get $decap_cells $name]}]
  }
}
puts [format "Decap: %d cells, %.1f pF for %s pF" $count $total_cap $::env(DECAP_TARGET_PF)]
if {$total_cap < $target - 0.5} { error [format "Decap: %.1f pF placed, short of %s pF" $total_cap $::env(DECAP_TARGET_PF)] }
check_placement
