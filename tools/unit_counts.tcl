# Cells by unit

# Keep each module as a group of cells. Optimisation still crosses the borders, so the groups add up to
# about the flat netlist of synth.tcl.
set_keep_hierarchy -all -across

# Name cells through the kept levels with a slash, as gatesyn does once they are kept
set sdc_file [open $::env(SYNTH_SDC)]
set constraints [read $sdc_file]
close $sdc_file
set kept_names {}
foreach line [split $constraints \n] {
  if {[string match {*get_cells*} $line]} {
    set line [string map {. /} $line]
  }
  lappend kept_names $line
}
file mkdir $::env(SYNTH_OUT_DIR)
set ::env(SYNTH_SDC) [file join $::env(SYNTH_OUT_DIR) kept_names.sdc]
set sdc_file [open $::env(SYNTH_SDC) w]
puts $sdc_file [join $kept_names \n]
close $sdc_file

source [file join [file dirname [info script]] synth.tcl]

# Write one flat netlist whose made-up cell names begin with the path of their module
write_netlist -flat -paths $out_dir/$top.units.v
