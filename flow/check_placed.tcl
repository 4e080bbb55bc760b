# Placement legality check

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Cells legal in their rows
check_placement -verbose

# Macros fixed inside the core, on the manufacturing grid, apart from each other
set grid [[ord::get_db] getTech]
set step [$grid getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} { error "macro [$inst getName] is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $step || [$box yMin] % $step} { error "macro [$inst getName] is off the manufacturing grid" }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "Macros: [llength $macros] fixed inside the core, on grid, no overlap"

# The grid must still reach every placed cell
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_placed_$net.rpt
}
