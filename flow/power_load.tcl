# Loading of one workload window for the power checks: the typical corner, the stage database, the functional
# constraints, the stage's parasitics and the window's activity. flow/power_report.tcl and flow/power_breakdown.tcl
# both source it, so that both count the same design. It sets root, kit, sram, window, database, spef, parasitics,
# saif, annotated, block, vectors and clk_period_ns.
#
# POWER_VECTORS and POWER_PERIOD_NS name the workload vectors and the clk period of the level being measured. The
# activity folder's activity.txt (tools/workload_activity.sh) must name the same, and the constraints take the period.

set root $::env(SPC_ROOT)
set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set window $::env(POWER_WINDOW)
foreach name {POWER_VECTORS POWER_PERIOD_NS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "Power: $name is not set" }
}
set vectors $::env(POWER_VECTORS)
set clk_period_ns $::env(POWER_PERIOD_NS)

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
set sdc_period [get_property [get_clocks clk] period]
if {abs($sdc_period - $clk_period_ns) > 1e-4} {
  error "Power: the constraints give clk a period of $sdc_period ns, not $clk_period_ns ns"
}

# Read or estimate the parasitics
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
source $root/flow/stage_parasitics.tcl
puts "Power: window $window, parasitics $parasitics"

# Read the window's activity. Only the bond pads, which the simulation leaves out, may stay without it.
set saif $::env(POWER_SAIF)
if {![file exists $saif]} { error "Power: $saif not found" }
set activity_file [file join [file dirname [file dirname $saif]] activity.txt]
if {![file exists $activity_file]} { error "Power: $activity_file not found, which names the activity's vectors" }
set handle [open $activity_file]
set activity_text [read $handle]
close $handle
if {![regexp -line {^vectors (\S+)$} $activity_text -> activity_vectors] ||
    ![regexp -line {^clk_period_ns (\S+)$} $activity_text -> activity_period]} {
  error "Power: $activity_file lacks the vectors or the clk period"
}
if {$activity_vectors ne $vectors || abs($activity_period - $clk_period_ns) > 1e-6} {
  error "Power: the activity comes from $activity_vectors at $activity_period ns, not $vectors at $clk_period_ns ns"
}
puts "Power: activity from $vectors at clk $clk_period_ns ns"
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
