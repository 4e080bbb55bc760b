# Netlist for simulation

set database $::env(SIM_ODB)
if {![file exists $database]} { error "Netlist: $database not found" }
read_db $database
set block [ord::get_db_block]
puts "Netlist: read $database ([clock format [file mtime $database] -format {%Y-%m-%d %H:%M}])"

# Leave out the bond pads and the cells without signal pins (fill, decap, corners, pad fillers)
set physical {}
foreach name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set master [[ord::get_db] findMaster $name]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal }
  }
  if {!$signal || [$master getType] eq "COVER"} { lappend physical $name }
}
puts "Netlist: [llength $physical] masters without signal pins left out"

# Tie open scan pins low in this copy only. Before the chains are stitched they have no net, and the
# simulator would read them as unknown.
set open 0
set held NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  foreach pin {SCE SCD} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} continue
    if {$held eq "NULL"} {
      set held [odb::dbNet_create $block sim_scan_held]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] sim_scan_tie]
      [$tie findITerm L_LO] connect $held
    }
    $iterm connect $held
    incr open
  }
}
puts "Netlist: $open open scan pins tied low"
if {$open && [info exists ::env(SIM_SCAN_STITCHED)]} { error "Netlist: $open scan pins are open in a stitched design" }

write_verilog -remove_cells $physical $::env(SIM_NETLIST)
puts "Netlist: wrote $::env(SIM_NETLIST)"
