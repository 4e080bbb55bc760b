# Power of every instance in one workload window, for scripts/power_breakdown.py
#
# Loads the window exactly as flow/power_report.tcl does (flow/power_load.tcl), then writes to POWER_INSTANCES:
#   report GROUP INTERNAL SWITCHING LEAKAGE TOTAL      report_power's groups, in W, which the breakdown must add up to
#   master NAME type=ODB_TYPE liberty=0|1 sequential=0|1 clock_gate=0|1 buffer=0|1 inverter=0|1 macro=0|1 memory=0|1
#   inst ID NAME MASTER CLOCK_OUT INTERNAL SWITCHING LEAKAGE TOTAL OUT_NETS IN_NETS
#       CLOCK_OUT is 1 where every output of the cell is in the clock network (report_power's clock group); the
#       switching power of a net is counted at the cell that drives it. OUT_NETS and IN_NETS are net ids joined
#       by commas, or - for none.
#   net ID CLOCK NAME                                  CLOCK is 1 where a driver of the net is in the clock network
#   clockpin ID INTERNAL                               estimate of a register's clock-pin internal power, see below
#   end INSTANCES NETS CLOCKPINS                       the last line; a file without it is incomplete

set instances_file $::env(POWER_INSTANCES)
file delete -force $instances_file

# Load the window as flow/power_report.tcl does
source $::env(SPC_ROOT)/flow/power_load.tcl

# report_power's groups, as power_report.tcl reads them
with_output_to_variable power_text { report_power -digits 6 }
puts $power_text
set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
set report_lines {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)" $power_text -> internal switching leakage total]} {
    error "Breakdown: no $group line in report_power"
  }
  lappend report_lines "report $group $internal $switching $leakage $total"
}
with_output_to_variable top_text { report_power -highest_power_instances 10 -digits 6 }
puts "Breakdown: the ten instances of highest power by report_power"
puts $top_text

# Kind of each master: the layout's type, and what the Liberty cell is
set master_types [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] { dict set master_types [$master getName] [$master getType] }
}

# Every instance at the typical corner, its power and its nets
set start [clock milliseconds]
set scene [sta::cmd_scene]
set part $instances_file.part
set file [open $part w]
puts $file "format spc-power-instances 1"
puts $file "window $window"
puts $file "database $database"
puts $file "database_time [clock format [file mtime $database] -format {%Y-%m-%dT%H:%M:%S}]"
puts $file "saif $saif"
puts $file "vectors $vectors"
puts $file "clk_period_ns $clk_period_ns"
puts $file "parasitics $parasitics"
puts $file "annotated_pins $annotated"
puts $file "corner typical"
foreach line $report_lines { puts $file $line }

set masters [dict create]
set net_ids [dict create]
set net_clock [dict create]
set net_names [dict create]
set registers {}
set count 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![dict exists $masters $master]} {
    set liberty [expr {[get_property $cell liberty_cell] ne ""}]
    set flags {}
    foreach property {is_sequential is_clock_gate is_buffer is_inverter is_macro is_memory} {
      lappend flags [string range $property 3 end]=[expr {$liberty && [get_property $cell $property] ? 1 : 0}]
    }
    set type [expr {[dict exists $master_types $master] ? [dict get $master_types $master] : "NONE"}]
    dict set masters $master [list $liberty [string index [lindex $flags 0] end] [string index [lindex $flags 1] end]]
    puts $file "master $master type=$type liberty=$liberty [join $flags]"
  }
  lassign [dict get $masters $master] liberty sequential clock_gate
  set outs {}
  set ins {}
  set outputs 0
  set clock_outputs 0
  set clock_pins {}
  set other_pins {}
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    set net [sta::Pin_net $pin]
    if {$net ne "NULL" && $net ne ""} {
      if {![dict exists $net_ids $net]} {
        dict set net_ids $net [dict size $net_ids]
        dict set net_names $net [get_full_name $net]
      }
      set id [dict get $net_ids $net]
    } else {
      set id ""
    }
    if {$direction eq "input"} {
      if {$id ne ""} { lappend ins $id }
    } else {
      incr outputs
      set clock [sta::is_clock $pin]
      if {$clock} { incr clock_outputs }
      if {$id ne ""} {
        lappend outs $id
        if {$clock} { dict set net_clock $id 1 }
      }
    }
    if {$sequential && !$clock_gate} {
      if {[get_property $pin is_register_clock]} { lappend clock_pins $pin } else { lappend other_pins $pin }
    }
  }
  set clock_out [expr {$outputs > 0 && $clock_outputs == $outputs}]
  if {[llength $clock_pins]} { lappend registers [list $count $cell $other_pins] }
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  puts $file [format "inst %d %s %s %d %.6e %.6e %.6e %.6e %s %s" $count [get_full_name $cell] $master $clock_out \
    $internal $switching $leakage $total [expr {[llength $outs] ? [join $outs ,] : "-"}] \
    [expr {[llength $ins] ? [join $ins ,] : "-"}]]
  incr count
}
dict for {net id} $net_ids {
  puts $file "net $id [expr {[dict exists $net_clock $id] ? 1 : 0}] [dict get $net_names $net]"
}
puts "Breakdown: $count instances and [dict size $net_ids] nets in [expr {[clock milliseconds] - $start}] ms"

# Clock pins of flops and latches. The timer adds a register's clock-pin internal power into the register's internal
# power and gives no figure of its own, so estimate it: hold every other pin of the registers still (activity 0 at
# the duty that the window gives it) and take the registers' internal power again, which leaves the clock pin's
# internal power under the same state weights. This comes after all the figures above and changes none of them.
# Every change of activity makes the next query recompute the whole design's activity (some 3 s), so read all the
# duties first and set the pins in lists by duty.
set start [clock milliseconds]
set by_duty [dict create]
foreach register $registers {
  foreach pin [lindex $register 2] {
    dict lappend by_duty [lindex [get_property $pin activity] 1] $pin
  }
}
dict for {duty pins} $by_duty {
  set_power_activity -pins $pins -activity 0 -duty $duty
}
foreach register $registers {
  lassign $register id cell
  puts $file [format "clockpin %d %.6e" $id [lindex [sta::instance_power $cell $scene] 0]]
}
puts "Breakdown: clock pins of [llength $registers] registers in [expr {[clock milliseconds] - $start}] ms"
puts $file "end $count [dict size $net_ids] [llength $registers]"
close $file
file rename -force $part $instances_file
puts "Breakdown: window $window of $vectors at clk $clk_period_ns ns, wrote $instances_file"
