# Placed design: constraints, timing, clock trunk estimate

set mode $::env(FLOW_MODE)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set root $::env(SPC_ROOT)
set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Load the slow corner and the placed database
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $results/3_place.odb

# Read the committed constraints with queries that must match
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::strict_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::strict_QUERY {*}$args]
    if {![llength $found]} { error "Constraints: QUERY $args matches nothing" }
    return $found
  }]
}
read_sdc $root/constraints/$mode.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename ::strict_$query $query
}
puts "Constraints: every query of $mode.sdc matches"
source $kit/setRC.tcl
estimate_parasitics -placement

# List endpoints that this mode leaves untimed. Scan pins that no net reaches yet wait for the stitching.
set block [ord::get_db_block]
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set untimed {}
set loose 0
foreach line [split $setup_text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
  if {$inst ne "NULL" && [[$inst findITerm [file tail $name]] getNet] eq "NULL"} {
    incr loose
    continue
  }
  lappend untimed $name
}
set file [open $::env(FLOW_BUILD)/untimed_$mode.txt w]
puts $file [join $untimed "\n"]
close $file
puts "Check: $mode leaves [llength $untimed] endpoints untimed, and $loose scan pins wait for the chains"

if {$mode eq "shift"} {
  # An endpoint must be timed in one mode at least
  set file [open $::env(FLOW_BUILD)/untimed_func.txt]
  set untimed_func [split [string trim [read $file]] "\n"]
  close $file
  set never [lmap name $untimed { expr {$name in $untimed_func ? $name : [continue]} }]
  if {[llength $never]} { error "Check: endpoints timed in no mode: [lrange $never 0 19]" }
  puts "Check: every endpoint is timed in func or shift"
  exit
}

# Timing by path group at the slow corner
report_tns -digits 3
report_wns -digits 3
foreach group {clk ph_clk spi_clk po_clk asynchronous {path delay}} {
  set paths [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 1]
  if {[llength $paths]} {
    puts [format "Setup %-12s worst slack %.3f ns" $group [expr {[[lindex $paths 0] slack] * 1e9}]]
  }
}
report_checks -path_delay max -group_path_count 300 -format end -digits 3 > $reports/place_paths_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/place_paths.rpt
report_tns -digits 3 > $reports/place_tns.rpt
if {$mode eq "func"} {
  set stage_name place
  source $root/flow/worst_paths.tcl
}

# Write the placed design for sign-off and the picture
write_def $::env(FLOW_BUILD)/place.def
puts "Wrote $::env(FLOW_BUILD)/place.def"

source $root/flow/trunk_estimate.tcl
