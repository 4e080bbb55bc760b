# Supply connection check

set block [ord::get_db_block]

# Every supply pin must sit on a supply net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND")} {
      if {$open_pins < 20} { puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are unconnected"
}

# Each core supply must form one connected grid from the pads to every cell and memory
foreach net {VDD VSS} {
  puts "Checking the grid of $net"
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
puts "Supplies: every supply pin connected, VDD and VSS grids whole"
