# Power of one workload window

set root $::env(SPC_ROOT)
set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set window $::env(POWER_WINDOW)
set figures_file $::env(POWER_FIGURES)
file delete -force $figures_file

# Load the typical corner
read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib

# Load the layout and the functional constraints
set database $::env(POWER_ODB)
if {![file exists $database]} { error "Power: $database not found" }
read_db $database
puts "Power: read $database ([clock format [file mtime $database] -format {%Y-%m-%d %H:%M}])"
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# Read or estimate the parasitics
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
source $root/flow/stage_parasitics.tcl
puts "Power: window $window, parasitics $parasitics"

# Read the window's activity. Only the bond pads, which the simulation leaves out, may stay without it.
set saif $::env(POWER_SAIF)
if {![file exists $saif]} { error "Power: $saif not found" }
read_saif -scope spc_tb/dut $saif
with_output_to_variable annotation { report_activity_annotation -report_unannotated }
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} { error "Power: no SAIF line in the annotation report" }
set block [ord::get_db_block]
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)/(\S+)$} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] getType] ne "COVER"} { lappend missing "$inst_name/$pin_name" }
}
if {[llength $missing]} { error "Power: [llength $missing] pins without activity, such as [lrange $missing 0 9]" }
puts "Power: $annotated pins annotated from [file tail $saif], none missing but the bond pads"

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
puts [format "Power: %s window, standard cells %.3f mW, macros %.3f mW, pads %.3f mW, total %.3f mW" $window \
  [expr {$standard * 1e3}] [expr {[lindex [dict get $groups Macro] 3] * 1e3}] \
  [expr {[lindex [dict get $groups Pad] 3] * 1e3}] [expr {[lindex [dict get $groups Total] 3] * 1e3}]]
puts "Power: wrote $figures_file"
