# Clock root

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Find where the CLK pad enters the core
set pad {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad [$iterm getInst] }
}
if {$pad eq ""} { error "Clock: the CLK pad was not found" }
set pad_box [$pad getBBox]
set entry_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set entry_y [expr {[$core yMin] + 10 * $dbu}]

# Move the root gates (the solver and map branches, and the receiver, register and position-link groups of the
# always-on branch) to that entry, beside the root buffer that the tree puts there, so that the gated branches
# start where the always-on branch does
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [string match *u_clk_rst.u_icg_* [$inst getName]]} {
    lappend gates $inst
  }
}
set names [lmap inst $gates {$inst getName}]
foreach branch {solver map} {
  if {[lsearch -glob $names *u_icg_$branch*] < 0} { error "Clock: the $branch branch's root gate was not found" }
}
set offsets {-8 8 -16 16 -24 24}
if {[llength $gates] > [llength $offsets]} { error "Clock: [llength $gates] root gates, room for [llength $offsets]" }
set sorted [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
foreach inst $sorted side [lrange $offsets 0 [expr {[llength $gates] - 1}]] {
  $inst setLocation [expr {$entry_x + $side * $dbu}] $entry_y
  $inst setPlacementStatus PLACED
  puts [format "Clock: root gate %s at %.1f %.1f um" [$inst getName] \
    [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
}
