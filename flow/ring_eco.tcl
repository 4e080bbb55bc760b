# Core ring ECO on the routed database. The kit's rule TM2.bR (one of its recommended rules) asks for 5.0 um
# between TopMetal2 lines where one of them is wider than 5.0 um over a parallel run of more than 50 um. The core
# ring's TopMetal2 sides are 10 um wide and as long as the core, and in release 3.0's layout, which make gds
# rebuilds, the two nets' sides are 3.0 um apart. The outer net's TopMetal2 sides move outward until the gap is
# CORE_RING_TM2_SPACING, and the outer net's TopMetal1 ring sides and straps that end on their outer edge are
# lengthened to the new outer edge, with their TopMetal1 to TopMetal2 vias moved along. Only supply shapes on
# TopMetal1 and TopMetal2 outside the core change: no cell, signal wire, via below TopMetal1 or pin moves.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ring_start.odb 5_1_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {round($::env(CORE_RING_TM2_SPACING) * $dbu)}]

proc ring_error {text} { error "Core ring: $text" }
proc um {value} { return [format "%.3f" [expr {$value / double($::dbu)}]] }

# The two TopMetal2 ring sides of a supply net, bottom side first
proc ring_sides {net} {
  set sides {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} { continue }
      if {[[$box getTechLayer] getName] eq "TopMetal2"} { lappend sides $box }
    }
  }
  if {[llength $sides] != 2} { ring_error "[$net getName] has [llength $sides] TopMetal2 ring sides, not 2" }
  if {[[lindex $sides 0] yMin] > [[lindex $sides 1] yMin]} { set sides [lreverse $sides] }
  return $sides
}

set rings {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { ring_error "no net $name" }
  lappend rings [list $net {*}[ring_sides $net]]
}
# The outer ring is the one whose bottom side lies lower
if {[[lindex $rings 0 1] yMin] > [[lindex $rings 1 1] yMin]} { set rings [lreverse $rings] }
lassign [lindex $rings 0] outer outer_bottom outer_top
lassign [lindex $rings 1] inner inner_bottom inner_top

set gap_bottom [expr {[$inner_bottom yMin] - [$outer_bottom yMax]}]
set gap_top [expr {[$outer_top yMin] - [$inner_top yMax]}]
if {$gap_bottom != $gap_top} { ring_error "the gaps differ: [um $gap_bottom] um at the bottom, [um $gap_top] at the top" }
foreach {a b} [list $outer_bottom $inner_bottom $outer_top $inner_top] {
  if {[$a xMin] > [$b xMin] || [$a xMax] < [$b xMax]} { ring_error "the outer ring's side does not span the inner's" }
}
puts "Core ring: outer [$outer getName], inner [$inner getName], TopMetal2 sides [um [$outer_bottom dy]] and\
  [um [$inner_bottom dy]] um wide, [um [$inner_bottom dx]] um parallel run, gap [um $gap_bottom] um"

set shift [expr {$spacing - $gap_bottom}]
if {$shift <= 0} {
  puts "Core ring: the gap already meets [um $spacing] um; nothing moves"
} else {
  set bottom_lo [$outer_bottom yMin]
  set bottom_hi [$outer_bottom yMax]
  set top_lo [$outer_top yMin]
  set top_hi [$outer_top yMax]

  # No other supply shape on TopMetal1 or TopMetal2 and no instance may lie within the spacing of the space the
  # sides move into; signal wires end at Metal5 (scripts/check_top_layer.py)
  set fresh [list [list [$outer_bottom xMin] [expr {$bottom_lo - $shift - $spacing}] [$outer_bottom xMax] $bottom_lo] \
                  [list [$outer_top xMin] $top_hi [$outer_top xMax] [expr {$top_hi + $shift + $spacing}]]]
  proc overlaps {box area} {
    lassign $area x0 y0 x1 y1
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
  }
  foreach net [$block getNets] {
    if {$net eq $outer} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          set layer_name [[$via getTopLayer] getName]
        } else {
          set layer_name [[$box getTechLayer] getName]
        }
        if {$layer_name ne "TopMetal1" && $layer_name ne "TopMetal2"} { continue }
        foreach area $fresh {
          if {[overlaps $box $area]} { ring_error "[$net getName] has a shape where the ring moves" }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set rect [$inst getBBox]
    foreach area $fresh {
      lassign $area x0 y0 x1 y1
      if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
        ring_error "instance [$inst getName] lies where the ring moves"
      }
    }
  }

  # Collect the outer net's shapes on the two sides first, then replace them
  set moved_sides 0
  set moved_vias 0
  set lengthened 0
  set edits {}
  foreach swire [$outer getSWires] {
    foreach box [$swire getWires] {
      set type [$box getWireShapeType]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        lassign [$box getViaXY] x y
        set in_bottom [expr {$y > $bottom_lo && $y < $bottom_hi}]
        set in_top [expr {$y > $top_lo && $y < $top_hi}]
        if {!$in_bottom && !$in_top} { continue }
        if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} {
          ring_error "via [$via getName] at [um $x] [um $y] um on a ring side is not a TopMetal1 to TopMetal2 via"
        }
        set dy [expr {$in_bottom ? -$shift : $shift}]
        lappend edits [list via $swire $box $via $x [expr {$y + $dy}] $type]
        incr moved_vias
        continue
      }
      set layer [$box getTechLayer]
      set layer_name [$layer getName]
      if {$box eq $outer_bottom || $box eq $outer_top} {
        set dy [expr {$box eq $outer_bottom ? -$shift : $shift}]
        lappend edits [list wire $swire $box $layer [$box xMin] [expr {[$box yMin] + $dy}] [$box xMax] \
          [expr {[$box yMax] + $dy}] $type]
        incr moved_sides
        continue
      }
      set y0 [$box yMin]
      set y1 [$box yMax]
      set touches [expr {($y0 < $bottom_hi && $y1 > $bottom_lo) || ($y0 < $top_hi && $y1 > $top_lo)}]
      if {!$touches} { continue }
      if {$layer_name ne "TopMetal1"} {
        ring_error "a $layer_name shape of [$outer getName] at [um [$box xMin]] [um $y0] um meets a ring side"
      }
      # A TopMetal1 line that crosses a side ends at its outer edge, and keeps ending there
      if {$y0 < $bottom_hi && $y1 > $bottom_lo && $y0 != $bottom_lo} {
        ring_error "TopMetal1 of [$outer getName] at [um [$box xMin]] um ends inside the bottom side"
      }
      if {$y0 < $top_hi && $y1 > $top_lo && $y1 != $top_hi} {
        ring_error "TopMetal1 of [$outer getName] at [um [$box xMin]] um ends inside the top side"
      }
      set new_y0 [expr {$y0 == $bottom_lo ? $y0 - $shift : $y0}]
      set new_y1 [expr {$y1 == $top_hi ? $y1 + $shift : $y1}]
      lappend edits [list wire $swire $box $layer [$box xMin] $new_y0 [$box xMax] $new_y1 $type]
      incr lengthened
    }
  }
  if {$moved_sides != 2} { ring_error "found $moved_sides of the 2 TopMetal2 sides of [$outer getName]" }
  if {$moved_vias == 0 || $lengthened == 0} { ring_error "no via or TopMetal1 line meets the outer ring" }

  foreach edit $edits {
    set kind [lindex $edit 0]
    set swire [lindex $edit 1]
    set box [lindex $edit 2]
    odb::dbSBox_destroy $box
    if {$kind eq "via"} {
      lassign [lrange $edit 3 end] via x y type
      odb::dbSBox_create $swire $via $x $y $type
    } else {
      lassign [lrange $edit 3 end] layer x0 y0 x1 y1 type
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
    }
  }
  lassign [ring_sides $outer] new_bottom new_top
  set new_gap_bottom [expr {[$inner_bottom yMin] - [$new_bottom yMax]}]
  set new_gap_top [expr {[$new_top yMin] - [$inner_top yMax]}]
  if {$new_gap_bottom != $spacing || $new_gap_top != $spacing} {
    ring_error "gaps after the move are [um $new_gap_bottom] and [um $new_gap_top] um"
  }
  puts "Core ring: [$outer getName]'s TopMetal2 sides moved outward by [um $shift] um to a gap of\
    [um $new_gap_bottom] um; $moved_vias TopMetal1 to TopMetal2 vias moved, $lengthened TopMetal1 lines lengthened"
  puts "Core ring: [$outer getName] bottom side now [um [$new_bottom yMin]] to [um [$new_bottom yMax]] um, top side\
    [um [$new_top yMin]] to [um [$new_top yMax]] um"
}

write_db $::env(RESULTS_DIR)/5_2_route.odb
