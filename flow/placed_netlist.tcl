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

# Find the core side of the scan_en pad
set enable_pad {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set enable_pad [$iterm getInst] }
}
if {$enable_pad eq ""} { error "the scan_en pad was not found" }
set enable_pin [$enable_pad findITerm p2c]
set enable_net [$enable_pin getNet]
if {$enable_net eq "NULL"} { set enable_net [odb::dbNet_create $block scan_enable_held] }

# Hold scan enable low in the functional copy. The pad is compared only at its pins, so a constant on the scan_en
# port never reaches its core side, and a tie cell drives that net instead.
$enable_pin disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_enable_tie]
[$tie findITerm L_LO] connect $enable_net

# Join the open scan pins of the flops to the held net. No value of scan data is seen while scan enable is low,
# so scan data goes to the same net.
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  foreach pin {SCE SCD} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} continue
    $iterm connect $enable_net
    incr held
  }
}

# Give the scan_out pads the low level of the RTL. Once the chains are stitched their core side carries the chain
# ends, which functional mode never reads, and the pads are compared as boxes at their pins.
set released 0
foreach index {0 1 2} {
  foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    set pad [$iterm getInst]
    if {![string match sg13g2_IOPad* [[$pad getMaster] getName]]} continue
    set core_pin [$pad findITerm c2p]
    $core_pin disconnect
    $core_pin connect $enable_net
    incr released
  }
}

write_verilog -remove_cells $cover_cells $::env(FLOW_NETLIST_FUNC)
puts "Netlist: wrote $::env(FLOW_NETLIST_FUNC) with scan_en held low, $held open scan pins and $released scan_out pads joined to it"
