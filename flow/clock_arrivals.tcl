# Clock arrivals at the flops and memories

# Rising clk arrivals at the flops and the SRAM clock pins
proc clk_arrivals {} {
  set flops {}
  set srams {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
    if {$clocks ne "clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend srams [list $arrival $pin]
    } else {
      lappend flops [list $arrival $pin]
    }
  }
  set sum 0.0
  foreach item $flops { set sum [expr {$sum + [lindex $item 0]}] }
  set flops [lsort -real -index 0 $flops]
  return [dict create srams $srams flops $flops mean [expr {$sum / [llength $flops]}] \
    min [lindex $flops 0 0] max [lindex $flops end 0]]
}

proc report_clk {label} {
  set clk [clk_arrivals]
  set sram_times [lmap item [dict get $clk srams] { lindex $item 0 }]
  set low [expr {min([dict get $clk min], [tcl::mathfunc::min {*}$sram_times])}]
  set high [expr {max([dict get $clk max], [tcl::mathfunc::max {*}$sram_times])}]
  puts [format "Clock leaves: %s: flops %.3f to %.3f ns (mean %.3f), SRAMs %.3f to %.3f ns, skew %.3f ns" $label \
    [dict get $clk min] [dict get $clk max] [dict get $clk mean] [tcl::mathfunc::min {*}$sram_times] \
    [tcl::mathfunc::max {*}$sram_times] [expr {$high - $low}]]
  return $clk
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}
