# Macro placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
# Core edges on the site and track grid, so that positions measured from them keep their channels when snapped
set x0 [expr {ceil(double([$core xMin]) / $dbu / 0.48) * 0.48}]
set y0 [expr {ceil(double([$core yMin]) / $dbu / 0.42) * 0.42}]
set x1 [expr {floor(double([$core xMax]) / $dbu / 0.48) * 0.48}]
set y1 [expr {floor(double([$core yMax]) / $dbu / 0.42) * 0.42}]

# Find the memories by master, profiles in index order
set profiles {}
set calibration {}
foreach inst [$block getInsts] {
  switch -glob -- [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x32_* { lappend profiles [list [$inst getName] $inst] }
    RM_IHPSG13_1P_64x64_*  { lappend calibration $inst }
  }
}
set profiles [lmap pair [lsort -dictionary -index 0 $profiles] { lindex $pair 1 }]
if {[llength $profiles] != 8 || [llength $calibration] != 1} {
  error "expected 8 profile memories and 1 calibration memory, found [llength $profiles] and [llength $calibration]"
}

# Two profile memories at each corner. The one on the north or south edge faces its pins into the core, and the
# turned one on the west or east edge starts an escape gap beyond that pin edge, pins facing the core too.
set master [[lindex $profiles 0] getMaster]
set long [expr {double([$master getWidth]) / $dbu}]
set short [expr {double([$master getHeight]) / $dbu}]
set escape $::env(SRAM_ESCAPE)
set corners [list \
  [list $x0                    [expr {$y1 - $short}]                     R0] \
  [list $x0                    [expr {$y1 - $short - $escape - $long}]   R90] \
  [list [expr {$x1 - $long}]   [expr {$y1 - $short}]                     R0] \
  [list [expr {$x1 - $short}]  [expr {$y1 - $short - $escape - $long}]   R270] \
  [list [expr {$x1 - $long}]   $y0                                       MX] \
  [list [expr {$x1 - $short}]  [expr {$y0 + $short + $escape}]           R270] \
  [list $x0                    $y0                                       MX] \
  [list $x0                    [expr {$y0 + $short + $escape}]           R90]]

# The alternative: a row of four along the north edge, evenly spread, and a row of four along the south edge in
# two pairs with 40 um channels, which leaves the middle of the south edge to the clock and SPI entries
set spread [expr {($x1 - $x0 - 4 * $long) / 3}]
set rows [list \
  [list $x0                                  [expr {$y1 - $short}] R0] \
  [list [expr {$x0 + $long + $spread}]       [expr {$y1 - $short}] R0] \
  [list [expr {$x1 - 2 * $long - $spread}]   [expr {$y1 - $short}] R0] \
  [list [expr {$x1 - $long}]                 [expr {$y1 - $short}] R0] \
  [list [expr {$x1 - $long}]                 $y0                   MX] \
  [list [expr {$x1 - 2 * $long - 40.0}]      $y0                   MX] \
  [list [expr {$x0 + $long + 40.0}]          $y0                   MX] \
  [list $x0                                  $y0                   MX]]
set places [expr {$::env(SRAM_ARRANGEMENT) eq "rows" ? $rows : $corners}]

# Snap each position inward onto the site and track grid
proc snap {value low high step} {
  expr {$value - $low < $high - $value ? ceil($value / $step) * $step : floor($value / $step) * $step}
}
foreach inst $profiles place $places {
  lassign $place x y orientation
  set x [snap $x $x0 $x1 0.48]
  set y [snap $y $y0 $y1 0.42]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Calibration memory above the core centre, pins down toward the solver
set inst [lindex $calibration 0]
set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
set x [expr {round(($x0 + $x1 - $width) / 2 / 0.48) * 0.48}]
set y [expr {round((($y0 + $y1) / 2 + $::env(CAL_SRAM_LIFT)) / 0.42) * 0.42}]
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact

foreach inst [concat $profiles $calibration] {
  $inst setPlacementStatus FIRM
  puts [format "Macro %s at %.2f %.2f %s" [$inst getName] \
    [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}] [$inst getOrient]]
}
