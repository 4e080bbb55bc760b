# Clock insertion and skew

set root $::env(SPC_ROOT)
set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CLOCK_CORNER)
set figures_file $::env(CLOCK_FIGURES)
file delete -force $figures_file

# Limits: the first two are the specification's, the SRAM lead and flop spread are the clock plan's split of them
set insertion_limit 3.5
set skew_limit 0.6
set sram_lead_limit 0.25
set flop_spread_limit 0.35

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
  default { error "Clock: unknown corner $corner" }
}
read_liberty $kit/lib/$cell_lib.lib
read_liberty $kit/lib/$pad_lib.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram_corner.lib

# Load the layout
set database $::env(CLOCK_ODB)
if {![file exists $database]} { error "Clock: $database not found" }
read_db $database
puts "Clock: read $database ([clock format [file mtime $database] -format {%Y-%m-%d %H:%M}])"

# Read the functional constraints and propagate the clocks
set sdc $root/constraints/func.sdc
if {[info exists ::env(CLOCK_INPUT_EDGE_NS)]} { set input_edge_ns $::env(CLOCK_INPUT_EDGE_NS) }
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read or estimate the parasitics
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
source $root/flow/stage_parasitics.tcl
puts "Clock: corner $corner, parasitics $parasitics"

# Sort the register clock pins by clock. Every one must be reached by a clock.
set flop_pins {}
set other_clocks [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set names [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![llength $names]} {
    lappend unclocked [get_full_name $pin]
  } elseif {[string match RM_IHPSG13* $master]} {
    continue
  } elseif {$names eq "clk"} {
    lappend flop_pins $pin
  } else {
    dict incr other_clocks $names
  }
}
puts "Clock: [llength $flop_pins] flops on clk, others by clock: $other_clocks"
if {[llength $unclocked]} { error "Clock: [llength $unclocked] register clock pins reached by no clock: [lrange $unclocked 0 9]" }
if {![llength $flop_pins]} { error "Clock: no flop is clocked by clk" }

# Find the nine SRAM clock pins
set sram_pins {}
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13*" *] {
  lappend sram_pins [get_pins -of_objects $inst -filter "name == A_CLK"]
}
set sram_names [lsort [lmap pin $sram_pins {get_full_name $pin}]]
set expected [lsort [concat [lmap index {0 1 2 3 4 5 6 7} {string cat "u_core.g_prof\[$index\].u_prof.u_mem/A_CLK"}] \
  [list u_core.u_cal.u_mem/A_CLK]]]
if {$sram_names ne $expected} { error "Clock: SRAM clock pins are $sram_names, expected $expected" }

# Take the late rising arrival at each pin
proc rise_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "Clock: no rising clk arrival at [get_full_name $pin] ($value)"
  }
  return $value
}
set flop_arrivals {}
foreach pin $flop_pins {
  lappend flop_arrivals [list [rise_arrival $pin] [get_full_name $pin]]
}
set flop_arrivals [lsort -real -index 0 $flop_arrivals]
set flop_min [lindex $flop_arrivals 0 0]
set flop_max [lindex $flop_arrivals end 0]
set sum 0.0
foreach item $flop_arrivals { set sum [expr {$sum + [lindex $item 0]}] }
set flop_mean [expr {$sum / [llength $flop_arrivals]}]

set sram_arrivals {}
foreach pin $sram_pins {
  lappend sram_arrivals [list [rise_arrival $pin] [get_full_name $pin]]
}
set sram_arrivals [lsort -real -index 0 $sram_arrivals]

# Derive the figures
set all_min [expr {min($flop_min, [lindex $sram_arrivals 0 0])}]
set all_max [expr {max($flop_max, [lindex $sram_arrivals end 0])}]
set insertion $all_max
set skew [expr {$all_max - $all_min}]
set flop_spread [expr {$flop_max - $flop_min}]
set lead_min 1e9
set lead_max -1e9
foreach item $sram_arrivals {
  set lead [expr {$flop_mean - [lindex $item 0]}]
  set lead_min [expr {min($lead_min, $lead)}]
  set lead_max [expr {max($lead_max, $lead)}]
}

# Find the position link's launch registers, on the leaf po_launch_leaf_out, and the clock delay cells that the
# clock-tree stage put in (the routed ECO adds none)
set launch_arrivals {}
foreach item $flop_arrivals {
  if {[string match po_launch_* [get_full_name [get_nets -of_objects [get_pins [lindex $item 1]]]]]} {
    lappend launch_arrivals [lindex $item 0]
  }
}
if {[llength $launch_arrivals] != 10} { error "Clock: [llength $launch_arrivals] flops on the launch leaf, not 10" }
set launch_lead [expr {$flop_max - [tcl::mathfunc::min {*}$launch_arrivals]}]
set delay_cells [llength [get_cells -quiet {po_launch_delay* clock_leaf_delay* *_clock_delay*}]]

# Judge the specification's limits and the plan's split apart
proc verdict {ok} { return [expr {$ok ? "pass" : "FAIL"}] }
proc plan_verdict {ok} { return [expr {$ok ? "met" : "missed"}] }
set results [list \
  insertion [verdict [expr {$insertion <= $insertion_limit}]] \
  skew [verdict [expr {$skew <= $skew_limit}]] \
  sram_lead [plan_verdict [expr {$lead_min >= 0.0 && $lead_max <= $sram_lead_limit}]] \
  flop_spread [plan_verdict [expr {$flop_spread <= $flop_spread_limit}]]]

# Print and write the figures
set file [open $figures_file w]
puts $file "corner $corner"
puts $file "database $database"
puts $file "database_time [clock format [file mtime $database] -format {%Y-%m-%dT%H:%M:%S}]"
puts $file "parasitics $parasitics"
puts $file "flops [llength $flop_arrivals]"
foreach {key value} [list flop_min_ns $flop_min flop_max_ns $flop_max flop_mean_ns $flop_mean \
                         flop_spread_ns $flop_spread insertion_ns $insertion skew_ns $skew \
                         sram_lead_min_ns $lead_min sram_lead_max_ns $lead_max launch_lead_ns $launch_lead] {
  puts $file [format "%s %.6f" $key $value]
}
puts $file "delay_cells $delay_cells"
foreach item $sram_arrivals {
  puts $file [format "sram %s %.6f lead %.6f" [lindex $item 1] [lindex $item 0] [expr {$flop_mean - [lindex $item 0]}]]
}
foreach {name result} $results {
  puts $file "result $name $result"
}
close $file

puts [format "Clock: %d flops, arrival min %.3f max %.3f mean %.3f ns, spread %.3f ns" \
  [llength $flop_arrivals] $flop_min $flop_max $flop_mean $flop_spread]
foreach item $sram_arrivals {
  puts [format "Clock: SRAM %-36s %.3f ns, %+.3f ns ahead of the flops' mean" \
    [lindex $item 1] [lindex $item 0] [expr {$flop_mean - [lindex $item 0]}]]
}
foreach item [lrange $flop_arrivals 0 2] {
  puts [format "Clock: earliest flop %-50s %.3f ns" [lindex $item 1] [lindex $item 0]]
}
foreach item [lrange $flop_arrivals end-2 end] {
  puts [format "Clock: latest flop   %-50s %.3f ns" [lindex $item 1] [lindex $item 0]]
}
puts [format "Clock: insertion %.3f ns (limit %.2f) %s" $insertion $insertion_limit [dict get $results insertion]]
puts [format "Clock: skew %.3f ns over flops and SRAMs (limit %.2f) %s" $skew $skew_limit [dict get $results skew]]
puts [format "Clock: SRAM lead %.3f to %.3f ns (plan 0 to %.2f) %s" $lead_min $lead_max $sram_lead_limit \
  [dict get $results sram_lead]]
puts [format "Clock: flop spread %.3f ns (plan %.2f) %s" $flop_spread $flop_spread_limit [dict get $results flop_spread]]
puts [format "Clock: the position link's launch registers lead the latest flop by %.3f ns" $launch_lead]
puts "Clock: $delay_cells clock delay cells"
puts "Clock: wrote $figures_file"

# The specification's limits decide the exit status
if {[dict get $results insertion] ne "pass" || [dict get $results skew] ne "pass"} {
  puts "Clock: FAILED at the $corner corner"
  exit 1
}
puts "Clock: passed at the $corner corner"
