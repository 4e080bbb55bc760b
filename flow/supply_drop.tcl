# Static drop of a supply net, fed at the net's pad openings on TopMetal2 as sign-off feeds the grid. Writes the
# sources and the voltage at every cell's supply pin into a folder and returns the largest drop in volts.

proc supply_drop {net_name volts folder} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "Drop: no net $net_name" }
  file mkdir $folder
  set sources $folder/$net_name.vsrc
  set file [open $sources w]
  set count 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $file [format "%.3f, %.3f, %.3f, %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {([$box xMax] - [$box xMin]) / double($dbu)}] $volts]
        incr count
      }
    }
  }
  close $file
  if {!$count} { error "Drop: $net_name has no port shapes to feed it" }
  set voltages $folder/$net_name.csv
  file delete -force $voltages
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages
  if {![file exists $voltages]} { error "Drop: no voltages written for $net_name" }
  set worst -1.0
  set pins 0
  set handle [open $voltages]
  gets $handle header
  while {[gets $handle line] >= 0} {
    set value [lindex [split $line ,] end]
    if {![string is double -strict $value]} { error "Drop: cannot read '$line' in $voltages" }
    set drop [expr {abs($volts - $value)}]
    if {$drop > $worst} { set worst $drop }
    incr pins
  }
  close $handle
  if {!$pins} { error "Drop: $voltages holds no voltages" }
  puts [format "Drop: %s fed at %d pad openings, largest drop %.3f mV over %d pins" $net_name $count \
    [expr {$worst * 1e3}] $pins]
  return $worst
}
