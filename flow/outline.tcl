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

# Keep the frozen core where one is given, so that a new netlist keeps the chip's outline and die
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
  set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "Outline: frozen core, starting utilisation %.1f%%" $utilisation]
  if {$utilisation > $::env(CORE_UTILIZATION_TARGET) + 2.0} {
    error "Outline: the netlist fills [format %.1f $utilisation]% of the frozen core"
  }
}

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

# Keep the position link's delay line as the RTL builds it. Buffer removal takes its delay cells for buffers and
# would join every tap into one net.
set kept 0
foreach inst [$block getInsts] {
  if {[string match u_core.u_po_delay.* [string map {\\ ""} [$inst getName]]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != 47} { error "Outline: found $kept cells of the position link's delay line, not 47" }
puts "Outline: $kept cells of the position link's delay line kept as built"
