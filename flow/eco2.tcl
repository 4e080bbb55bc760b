# Decap ECO of release 1.2: the flow's decap back into release 1.1's routed layout, in place of fill cells alone.
# The sites come from scripts/decap_sites.py (ECO2_SITES). No logic cell moves, no net changes and no wire is
# touched, so the stage routes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# Note every cell that is not fill, with its place, and every net with its wire, to show afterwards that none
# changed
proc layout_state {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} continue
    lappend cells "[$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    lappend nets "[$net getName] $length $pins"
  }
  return [list [lsort $cells] [lsort $nets]]
}
set before [layout_state]
puts "ECO: [llength [lindex $before 0]] cells other than fill and [llength [lindex $before 1]] nets at the start"

# Read the sites
source $::env(ECO2_SITES)
puts "ECO: [llength $eco2_fill_removed] fill cells to take out, [llength $eco2_decap] decap cells to place"

# Take out the fill cells under the new decap, and nothing else
foreach name $eco2_fill_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "ECO: no instance $name in the database" }
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} { error "ECO: $name is not a fill cell" }
  odb::dbInst_destroy $inst
}

# Place the decap cells, each at its site and orientation
set capacitance [dict create]
foreach {master value} $::env(ECO2_DECAP_CELLS) { dict set capacitance $master $value }
set count [dict create]
foreach item $eco2_decap {
  lassign $item name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} { error "ECO: $name stands at [$box xMin] [$box yMin], not $x $y" }
  dict incr count $master_name
}

# Join every new cell to the supplies on the rails, fill the rest of each gap with fill cells and check the rows
global_connect
filler_placement -prefix eco2_fill_ $::env(FILL_CELLS)
global_connect
check_placement

# Count the decap in the database by master, and check that no other cell and no net changed
set total 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_decap_* $master]} continue
  if {![dict exists $capacitance $master]} { error "ECO: no capacitance for $master" }
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin} {
      error "ECO: [$inst getName] has its $pin pin off the $pin net"
    }
  }
  set total [expr {$total + [dict get $capacitance $master]}]
  incr cells
}
dict for {master number} $count { puts "ECO: placed $number $master" }
puts [format "ECO: %d decap cells, %.1f pF" $cells $total]
set after [layout_state]
if {[lindex $before 0] ne [lindex $after 0]} { error "ECO: a cell other than fill changed" }
if {[lindex $before 1] ne [lindex $after 1]} { error "ECO: a net or its wire changed" }
puts "ECO: [llength [lindex $after 0]] cells other than fill and decap unchanged, [llength [lindex $after 1]] nets\
  and their wires unchanged"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Timing on extracted wires, after the database is written, since extraction drops the router's patches. The
# flow's final reports of releases 1.1 and 1.2 give the same figures for both layouts.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
