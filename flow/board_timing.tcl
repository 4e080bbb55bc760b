# Board timing of the links

set root $::env(SPC_ROOT)
set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(BOARD_CORNER)
set board_case $::env(BOARD_CASE)
set figures_file $::env(BOARD_FIGURES)
file delete -force $figures_file

# Board of each case: loads in pF on the position link, edge time in ns on the inputs
switch $board_case {
  po_clk1_data10 { set po_clk_load 1.0;  set po_data_load 10.0; set input_edge_ns 3.0; set link po }
  po_clk10_data1 { set po_clk_load 10.0; set po_data_load 1.0;  set input_edge_ns 3.0; set link po }
  po_clk1_data7  { set po_clk_load 1.0;  set po_data_load 7.0;  set input_edge_ns 3.0; set link po }
  po_clk7_data1  { set po_clk_load 7.0;  set po_data_load 1.0;  set input_edge_ns 3.0; set link po }
  ph_edge3p0     { set po_clk_load 10.0; set po_data_load 10.0; set input_edge_ns 3.0; set link ph }
  default { error "Board: unknown case $board_case" }
}

# Load the corner's libraries
switch $corner {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C
    set pad_lib sg13g2_io_slow_1p08V_3p0V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C
    set pad_lib sg13g2_io_fast_1p32V_3p6V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default { error "Board: unknown corner $corner" }
}
read_liberty $kit/lib/$cell_lib.lib
read_liberty $kit/lib/$pad_lib.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram_corner.lib

# Load the layout
set database $::env(BOARD_ODB)
if {![file exists $database]} { error "Board: $database not found" }
read_db $database
puts "Board: read $database ([clock format [file mtime $database] -format {%Y-%m-%d %H:%M}])"

# Read the functional constraints, then give the position link its own loads. Parasitics come after the
# loads, so that the timer sees them.
read_sdc $root/constraints/func.sdc
set_load $po_clk_load [get_ports po_clk]
set_load $po_data_load [get_ports {po_data[*] po_frame}]
set_propagated_clock [all_clocks]

# Read or estimate the parasitics
set spef [expr {[info exists ::env(BOARD_SPEF)] ? $::env(BOARD_SPEF) : ""}]
source $root/flow/stage_parasitics.tcl
puts "Board: case $board_case at the $corner corner, po_clk $po_clk_load pF, po_data and po_frame $po_data_load pF,\
  input edges $input_edge_ns ns, parasitics $parasitics"

# Find the worst setup and hold path of the link
if {$link eq "po"} {
  set through [list -to [get_ports {po_data[*] po_frame}]]
} else {
  set through [list -from [get_ports {ph_data[*] ph_frame}]]
}
set slacks {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths {*}$through -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} { error "Board: no $check path for $board_case" }
  set path [lindex $paths 0]
  set slack [$path slack]
  if {![string is double -strict $slack] || abs($slack) > 1.0} {
    error "Board: $check slack of $board_case is not a time ($slack)"
  }
  dict set slacks $check [expr {$slack * 1e9}]
  puts [format "Board: %s slack %.3f ns at %s" $check [expr {$slack * 1e9}] [get_full_name [$path pin]]]
  report_checks {*}$through -path_delay $delay -format full_clock_expanded -digits 3
}

# Pad delays of the position link at this load
if {$link eq "po"} {
  foreach port {po_clk po_frame} {
    set pad [get_cells -of_objects [get_nets -of_objects [get_ports $port]] -filter "ref_name =~ sg13g2_IOPad*"]
    set pad_in [get_pins -of_objects $pad -filter "name == c2p"]
    set pad_out [get_pins -of_objects $pad -filter "name == pad"]
    set delay [expr {[get_property $pad_out arrival_max_rise] - [get_property $pad_in arrival_max_rise]}]
    dict set slacks ${port}_pad_rise [format %.3f $delay]
    puts [format "Board: %s pad rise delay %.3f ns" $port $delay]
  }
}

# Write the figures
set failed [expr {[dict get $slacks setup] < 0.0 || [dict get $slacks hold] < 0.0}]
set file [open $figures_file w]
puts $file "case $board_case"
puts $file "corner $corner"
puts $file "database $database"
puts $file "database_time [clock format [file mtime $database] -format {%Y-%m-%dT%H:%M:%S}]"
puts $file "parasitics $parasitics"
puts $file "po_clk_load_pf $po_clk_load"
puts $file "po_data_load_pf $po_data_load"
puts $file "input_edge_ns $input_edge_ns"
dict for {key value} $slacks {
  puts $file [format "%s %.6f" [expr {$key in {setup hold} ? "${key}_slack_ns" : "${key}_ns"}] $value]
}
puts $file "result [expr {$failed ? "FAIL" : "pass"}]"
close $file
puts "Board: wrote $figures_file"
if {$failed} {
  puts "Board: $board_case FAILED at the $corner corner"
  exit 1
}
puts "Board: $board_case passed at the $corner corner"
