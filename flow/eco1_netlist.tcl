# Functional netlist of the ECO layout

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]

# Leave out the bond pads, cover cells that carry no logic
set cover_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "COVER" && [lsearch -exact $cover_cells [$master getName]] < 0} {
    lappend cover_cells [$master getName]
  }
}

# Tie the core side of the scan_out pads low, as the RTL drives them, so that the chain ends are left out of the
# comparison while the ports stay
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_out_tie]
set low_net [odb::dbNet_create $block scan_out_low]
[$tie findITerm L_LO] connect $low_net
set tied 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} continue
    set core_pin [[$iterm getInst] findITerm c2p]
    $core_pin disconnect
    $core_pin connect $low_net
    incr tied
  }
}
if {$tied != 3} { error "Netlist: tied $tied scan_out pads, not three" }

# Remove the buffers that drove those pads and now drive nothing
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    if {[llength [[$output getNet] getITerms]] > 1 || [llength [[$output getNet] getBTerms]]} continue
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
puts "Netlist: removed [llength $removed] buffers that drove nothing but the scan_out pads: $removed"

# Leave out the antenna diodes too, which only load a net
write_verilog -remove_cells [concat $cover_cells sg13g2_antennanp] $::env(FLOW_NETLIST_FUNC)
puts "Netlist: wrote $::env(FLOW_NETLIST_FUNC) with the scan_out pads tied low"
