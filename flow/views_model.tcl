# Timing model of one corner

source $::env(SPC_ROOT)/flow/views_kit.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# Load this corner's libraries alone. With several corners loaded, the model of a fast corner takes the slow
# corner's clock-to-output times.
read_corner_libraries $corner
read_layout $::env(VIEWS_DEF)

# Copy the functional constraints without set_driving_cell. The model would count a clock port's driving cell
# into every arc, and the parent design brings its own.
set file [open $views/func.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set model_sdc $::env(VIEWS_RUN)/func_model_$corner.sdc
set file [open $model_sdc w]
puts $file [join $kept "\n"]
close $file
puts "Views: $dropped set_driving_cell lines left out of [file tail $model_sdc]"

read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $views/spc_chip_$corner.spef

# Every driver must carry its parasitics
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> missing partial]} {
  error "Views: no count in the annotation report"
}
if {$missing || $partial} { error "Views: $missing drivers without parasitics and $partial with some, at $corner" }

write_timing_model -library_name spc_chip_$corner -cell_name spc_chip $views/spc_chip_$corner.lib
puts "Views: wrote spc_chip_$corner.lib"
