# Abstract, netlists and parasitics of the routed chip

source $::env(SPC_ROOT)/flow/views_kit.tcl
set views $::env(VIEWS_DIR)
read_layout $::env(VIEWS_DEF)
set block [ord::get_db_block]

# Write the abstract. Nothing of the top may route over the chip, so every layer is blocked and only the bond
# pads are left open as pins.
write_abstract_lef -bloat_occupied_layers $views/spc_chip.lef
puts "Views: wrote spc_chip.lef with [llength [$block getBTerms]] pins"

# Leave fill cells, pad fillers and corners out of both netlists, and the decap cells out of the plain one. The
# decap cells hold devices between the supplies, so the netlist with supply pins, which LVS reads, keeps them.
set spacers {}
set decap {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ni {CORE_SPACER PAD_SPACER}} continue
    if {[string match sg13g2_decap_* [$master getName]]} {
      lappend decap [$master getName]
    } else {
      lappend spacers [$master getName]
    }
  }
}
set counts [dict create spacers 0 decap 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $spacers} { dict incr counts spacers }
  if {$name in $decap} { dict incr counts decap }
}
set all [llength [$block getInsts]]
write_verilog -remove_cells [concat $spacers $decap] $views/spc_chip.v
write_verilog -include_pwr_gnd -remove_cells $spacers $views/spc_chip_pg.v
puts "Views: wrote spc_chip.v with [expr {$all - [dict get $counts spacers] - [dict get $counts decap]}] of $all\
  instances and spc_chip_pg.v with [expr {$all - [dict get $counts spacers]}], its [dict get $counts decap] decap\
  cells among them"

# Extract once and write the parasitics of each corner. The platform's rules hold one RC model, so every corner
# gets the same nominal parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
foreach corner [dict keys $corner_views] {
  write_spef $views/spc_chip_$corner.spef
}
puts "Views: wrote the parasitics of [join [dict keys $corner_views] {, }] from [file tail $kit/rcx_patterns.rules]"
