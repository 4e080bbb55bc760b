# Power of one workload window

set figures_file $::env(POWER_FIGURES)
file delete -force $figures_file

# Load the window as flow/power_breakdown.tcl does
source $::env(SPC_ROOT)/flow/power_load.tcl

# Sum the groups. Standard cells are the sequential, combinational and clock groups, without macros and pads.
with_output_to_variable power_text { report_power -digits 6 }
puts $power_text
set groups [dict create]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
  if {![regexp -line "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)" $power_text -> internal switching leakage total]} {
    error "Power: no $group line in report_power"
  }
  dict set groups $group [list $internal $switching $leakage $total]
}
set standard 0.0
foreach group {Sequential Combinational Clock} {
  set standard [expr {$standard + [lindex [dict get $groups $group] 3]}]
}

# Write the figures in mW
set file [open $figures_file w]
puts $file "window $window"
puts $file "database $database"
puts $file "database_time [clock format [file mtime $database] -format {%Y-%m-%dT%H:%M:%S}]"
puts $file "saif $saif"
puts $file "vectors $vectors"
puts $file "clk_period_ns $clk_period_ns"
puts $file "parasitics $parasitics"
puts $file "annotated_pins $annotated"
dict for {group values} $groups {
  puts $file [format "%s_mw %.6f" [string tolower $group] [expr {[lindex $values 3] * 1e3}]]
}
puts $file [format "standard_cell_mw %.6f" [expr {$standard * 1e3}]]

# Static drop of both supplies at this window's power, where asked
if {[info exists ::env(POWER_DROP_DIR)] && $::env(POWER_DROP_DIR) ne ""} {
  source $root/flow/supply_drop.tcl
  foreach {net_name volts} {VDD 1.2 VSS 0.0} {
    set drop [supply_drop $net_name $volts $::env(POWER_DROP_DIR)]
    puts $file [format "%s_drop_mv %.4f" [string tolower $net_name] [expr {$drop * 1e3}]]
  }
}
close $file
puts [format "Power: %s window of %s at clk %s ns, standard cells %.3f mW, macros %.3f mW, pads %.3f mW, total %.3f mW" \
  $window $vectors $clk_period_ns [expr {$standard * 1e3}] [expr {[lindex [dict get $groups Macro] 3] * 1e3}] \
  [expr {[lindex [dict get $groups Pad] 3] * 1e3}] [expr {[lindex [dict get $groups Total] 3] * 1e3}]]
puts "Power: wrote $figures_file"
