# List the cells of the given masters in a database, one line each: name, master, x and y in database units,
# orientation. Release 1.2 reads the decap of release 1.0's detailed route with it.

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set patterns $::env(CELL_MASTERS)
set file [open $::env(CELL_LIST).part w]
puts $file "# units [$block getDefUnits]"
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set hit 0
  foreach pattern $patterns {
    if {[string match $pattern $master]} { set hit 1 }
  }
  if {!$hit} continue
  lassign [$inst getLocation] x y
  puts $file "[$inst getName] $master $x $y [$inst getOrient]"
  incr count
}
close $file
file rename -force $::env(CELL_LIST).part $::env(CELL_LIST)
puts "Cells: $count of $patterns in $::env(FLOW_ODB)"
