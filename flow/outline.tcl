# Die and core outline from the synthesised netlist

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob -- [$master getType] {
    CORE* { set cell_area [expr {$cell_area + $area}] }
    BLOCK { set macro_area [expr {$macro_area + $area}] }
  }
}

# Size a square core for the target utilisation, on the site grid
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set side [expr {sqrt(($cell_area + $macro_area) / ($::env(CORE_UTILIZATION_TARGET) / 100.0))}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

# Add the core ring gap, the pads, the bond pads and the seal ring
set ring_depth [expr {$::env(CORE_RING_GAP) + $::env(IO_LENGTH) + $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set die_side [expr {ceil(max($core_width, $core_height) + 2 * $ring_depth)}]
set core_x [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]

set ::env(DIE_AREA) [list 0 0 $die_side $die_side]
set ::env(CORE_AREA) [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f um" \
  $cell_area $macro_area $core_width $core_height $die_side]
