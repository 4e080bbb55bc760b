# Netlists of the placed design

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
write_verilog -remove_cells $cover_cells $::env(FLOW_NETLIST)
puts "Netlist: wrote $::env(FLOW_NETLIST) without the cover cells $cover_cells"

# Refuse scan pins that the stitching left open, which float on silicon
set open_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  foreach pin {SCE SCD} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} { lappend open_pins "[$inst getName]/$pin" }
  }
}
if {[llength $open_pins]} {
  error "Netlist: [llength $open_pins] scan pins are open, among them [lrange $open_pins 0 4]"
}

# Drop the scan_out ports from the functional copy, as the reference drops them. Their pads stay, because the
# reference keeps every pad, and their core pins get the low level that the RTL drives there in place of the
# chain ends. These pads serve the dropped ports alone, so the tie hides no other compared point.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_out_tie]
set low_net [odb::dbNet_create $block scan_out_low]
[$tie findITerm L_LO] connect $low_net
set dropped {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set pads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { lappend pads [$iterm getInst] }
  }
  if {[llength $pads] != 1} { error "Netlist: port [$bterm getName] reaches [llength $pads] pads" }
  set core_pin [[lindex $pads 0] findITerm c2p]
  $core_pin disconnect
  $core_pin connect $low_net
  lappend dropped [$bterm getName]
  odb::dbBTerm_destroy $bterm
}
if {[llength $dropped] != 3} { error "Netlist: found the scan_out ports {$dropped}, not three" }

write_verilog -remove_cells $cover_cells $::env(FLOW_NETLIST_FUNC)
puts "Netlist: wrote $::env(FLOW_NETLIST_FUNC) without the ports $dropped, their pads tied low"
