# Abstract, netlists and parasitics of the routed chip

source $::env(SPC_ROOT)/flow/views_kit.tcl
set views $::env(VIEWS_DIR)
read_layout $::env(VIEWS_DEF)
set block [ord::get_db_block]

# Write the abstract. Nothing of the top may route over the chip, so every layer is blocked and only the bond
# pads are left open as pins.
write_abstract_lef -bloat_occupied_layers $views/spc_chip.lef
puts "Views: wrote spc_chip.lef with [llength [$block getBTerms]] pins"

# Leave fill cells, decap cells, pad fillers and corners out of both netlists
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER}} { lappend spacers [$master getName] }
  }
}
set left_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $spacers} { incr left_out }
}
write_verilog -remove_cells $spacers $views/spc_chip.v
write_verilog -include_pwr_gnd -remove_cells $spacers $views/spc_chip_pg.v
puts "Views: wrote spc_chip.v and spc_chip_pg.v with [expr {[llength [$block getInsts]] - $left_out}] of\
  [llength [$block getInsts]] instances"

# Extract once and write the parasitics of each corner. The platform's rules hold one RC model, so every corner
# gets the same nominal parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
foreach corner [dict keys $corner_views] {
  write_spef $views/spc_chip_$corner.spef
}
puts "Views: wrote the parasitics of [join [dict keys $corner_views] {, }] from [file tail $kit/rcx_patterns.rules]"
