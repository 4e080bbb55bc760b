# Board timing at the signal pins

set root $::env(SPC_ROOT)
set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
set input_edge_ns $::env(PORT_EDGE)
set table_file $::env(PORT_TABLE)
file delete -force $table_file
if {![string is double -strict $input_edge_ns]} { error "Ports: edge $input_edge_ns is not a time" }

# Load the corner's libraries
switch $corner {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C
    set pad_lib sg13g2_io_slow_1p08V_3p0V_125C
    set sram_corner slow_1p08V_125C
  }
  typ {
    set cell_lib sg13g2_stdcell_typ_1p20V_25C
    set pad_lib sg13g2_io_typ_1p2V_3p3V_25C
    set sram_corner typ_1p20V_25C
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C
    set pad_lib sg13g2_io_fast_1p32V_3p6V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default { error "Ports: unknown corner $corner" }
}
read_liberty $kit/lib/$cell_lib.lib
read_liberty $kit/lib/$pad_lib.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram_corner.lib

# Load the layout
set database $::env(PORT_ODB)
if {![file exists $database]} { error "Ports: $database not found" }
read_db $database
set database_time [clock format [file mtime $database] -format {%Y-%m-%dT%H:%M:%S}]
puts "Ports: read $database ($database_time)"

# Read the mode's constraints at this board edge. read_sdc sees the global input_edge_ns.
switch $mode {
  func { set sdc $root/constraints/func.sdc }
  shift { set sdc $root/constraints/shift.sdc }
  default { error "Ports: unknown mode $mode" }
}
read_sdc $sdc
set_propagated_clock [all_clocks]

set spef [expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : ""}]
source $root/flow/stage_parasitics.tcl
puts "Ports: mode $mode, $corner corner, input edges $input_edge_ns ns, parasitics $parasitics"

# Record the constraints on each port as the timer holds them. The timer writes them back as SDC, which is
# replayed here in an interpreter of its own that only takes notes. A command that names a port and is not
# known here stops the run, because the port could not be classified.
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set notes [interp create]
foreach {command kind} {get_ports port get_clocks clock get_pins pin get_cells cell get_nets net} {
  set body "set result {}; foreach name \[lindex \$args end\] { lappend result $kind:\$name }; return \$result"
  $notes eval [list proc $command {args} $body]
}
$notes eval {
  set facts {}
  proc note {port key value} {
    global facts
    set entries [expr {[dict exists $facts $port $key] ? [dict get $facts $port $key] : {}}]
    dict set facts $port $key [linsert $entries end $value]
  }
  proc ports_of {objects} {
    set ports {}
    foreach object [concat {*}$objects] {
      if {[string match port:* $object]} { lappend ports [string range $object 5 end] }
    }
    return $ports
  }
  proc clock_of {objects} {
    foreach object [concat {*}$objects] {
      if {[string match clock:* $object]} { return [string range $object 6 end] }
    }
    return -
  }
  proc options {words} {
    set flags {}
    set values {}
    set objects {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {[string match -* $word] && ![string is double -strict $word]} {
        if {$word in {-min -max -add_delay -clock_fall -rise -fall -setup -hold -start -end -pin_load -wire_load
                      -ignore_clock_latency -reset_path -network_latency_included -source_latency_included
                      -invert -combinational}} {
          lappend flags $word
        } else {
          dict set values $word [lindex $words [incr index]]
        }
      } else {
        lappend objects $word
      }
    }
    return [list $flags $values $objects]
  }
  proc create_clock {args} {
    lassign [options $args] flags values objects
    foreach port [ports_of $objects] { note $port clock "[dict get $values -name] [dict get $values -period]" }
  }
  proc create_generated_clock {args} {
    lassign [options $args] flags values objects
    foreach port [ports_of [lindex $objects end]] { note $port generated_clock [dict get $values -name] }
  }
  proc port_delay {key args} {
    lassign [options $args] flags values objects
    set edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
    set bound [expr {"-min" in $flags ? "min" : ("-max" in $flags ? "max" : "minmax")}]
    set clock [clock_of [dict get $values -clock]]
    foreach port [ports_of [lrange $objects 1 end]] { note $port $key "$clock $edge $bound [lindex $objects 0]" }
  }
  proc set_input_delay {args} { port_delay input_delay {*}$args }
  proc set_output_delay {args} { port_delay output_delay {*}$args }
  proc set_load {args} {
    lassign [options $args] flags values objects
    foreach port [ports_of [lrange $objects 1 end]] { note $port load [lindex $objects 0] }
  }
  proc set_input_transition {args} {
    lassign [options $args] flags values objects
    foreach port [ports_of [lrange $objects 1 end]] { note $port transition [lindex $objects 0] }
  }
  proc set_case_analysis {args} {
    lassign [options $args] flags values objects
    foreach port [ports_of [lrange $objects 1 end]] { note $port case [lindex $objects 0] }
  }
  proc exception {kind args} {
    lassign [options $args] flags values objects
    set check [expr {"-setup" in $flags ? "setup" : ("-hold" in $flags ? "hold" : "both")}]
    set value [expr {[llength $objects] ? [lindex $objects 0] : "-"}]
    dict for {side objects} $values {
      if {![regexp {(from|through|to)$} $side]} continue
      foreach port [ports_of $objects] { note $port exception "$kind $check $value" }
    }
  }
  proc set_false_path {args} { exception false_path {*}$args }
  proc set_max_delay {args} { exception max_delay {*}$args }
  proc set_min_delay {args} { exception min_delay {*}$args }
  proc set_multicycle_path {args} { exception multicycle {*}$args }
  proc unknown {args} {
    if {[llength [ports_of [lrange $args 1 end]]]} { error "no note for [lindex $args 0] on a port" }
  }
}
$notes eval [list source $written]
set facts [$notes eval {set facts}]
interp delete $notes
file delete $written

# Give a figure in ns, or a dash
proc ns {value} {
  if {$value eq "-"} { return - }
  return [format %.3f $value]
}
proc fact {facts port key} {
  if {[dict exists $facts $port $key]} { return [dict get $facts $port $key] }
  return {}
}

# Find the worst path of a check through a port's selection
proc worst_path {selection delay} {
  set paths [find_timing_paths {*}$selection -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  set slack [$path slack]
  if {![string is double -strict $slack] || abs($slack) > 1.0} { error "Ports: slack $slack is not a time" }
  set kind [expr {[$path is_path_delay] ? "bound" : "check"}]
  return [list [expr {$slack * 1e9}] [get_full_name [$path pin]] $kind [expr {[$path margin] * 1e9}]]
}

# Signal ports of the layout, supplies left out
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set ports [lsort -dictionary $ports]
if {![llength $ports]} { error "Ports: the layout has no signal ports" }

# Classify each port and find its worst setup and hold paths
set rows {}
set unclassified {}
set idle {}
foreach name $ports {
  set port [get_ports $name]
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  set exceptions [fact $facts $name exception]
  set clock_facts [concat [fact $facts $name clock] [fact $facts $name generated_clock]]
  set delays [concat [fact $facts $name input_delay] [fact $facts $name output_delay]]
  set case [fact $facts $name case]

  # Port delays as clock, edges and range
  set clock -
  set edges {}
  set delay_min -
  set delay_max -
  foreach delay $delays {
    lassign $delay delay_clock edge bound value
    set clock $delay_clock
    if {$edge ni $edges} { lappend edges $edge }
    if {$bound in {min minmax}} { set delay_min $value }
    if {$bound in {max minmax}} { set delay_max $value }
  }
  set edges [expr {[llength $edges] ? [join [lsort $edges] +] : "-"}]
  set load [expr {[llength [fact $facts $name load]] ? [lindex [fact $facts $name load] end] : "-"}]
  set transition [expr {[llength [fact $facts $name transition]] ? [lindex [fact $facts $name transition] end] : "-"}]

  # Exceptions as bound and cuts
  set bound -
  set cut_setup 0
  set cut_hold 0
  set multicycle {}
  foreach exception $exceptions {
    lassign $exception kind check value
    switch $kind {
      max_delay { set bound $value }
      false_path {
        if {$check in {setup both}} { set cut_setup 1 }
        if {$check in {hold both}} { set cut_hold 1 }
      }
      multicycle { lappend multicycle "$check $value" }
      default { lappend unclassified "$name: $kind" }
    }
  }

  if {$direction eq "in"} { set selection [list -from $port] } else { set selection [list -to $port] }
  set setup {}
  set hold {}
  if {[llength $clock_facts]} {
    # A clock pin has no board path of its own. Its paths inside the chip include latch borrowing and
    # crossings, which are not board figures, so only its period is kept.
    set class [expr {[llength [fact $facts $name generated_clock]] ? "generated_clock" : "clock"}]
    set clock [lindex [lindex $clock_facts 0] 0]
    if {$class eq "clock"} { set bound [lindex [lindex $clock_facts 0] 1] }
  } elseif {[llength $case]} {
    set class static
    set bound [lindex $case end]
  } else {
    set setup [worst_path $selection max]
    set hold [worst_path $selection min]
    set free [find_timing_paths {*}$selection -path_delay max -unconstrained -group_path_count 1]
    if {[llength $setup]} {
      set class [expr {[lindex $setup 2] eq "bound" ? "bounded" : "timed"}]
      if {$class eq "bounded" && $bound eq "-"} { lappend unclassified "$name: bounded path without a max_delay" }
      if {$class eq "timed" && ![llength $delays]} { lappend unclassified "$name: timed path without a port delay" }
      if {![llength $hold] && !$cut_hold} { lappend unclassified "$name: no hold path and no hold cut" }
    } elseif {[llength $free] && $cut_setup && [llength $delays]} {
      set class cut
    } elseif {$direction eq "in" && ![llength $free] && ![llength $delays] && $bound eq "-"} {
      set class idle
      lappend idle $name
    } else {
      lappend unclassified "$name: paths [llength $free] unconstrained, port delays [llength $delays],\
        cut $cut_setup/$cut_hold"
      continue
    }
  }

  lassign [expr {[llength $setup] ? $setup : {- - - -}}] setup_slack setup_end setup_kind setup_margin
  lassign [expr {[llength $hold] ? $hold : {- - - -}}] hold_slack hold_end hold_kind hold_margin
  if {$class in {timed bounded} && $hold_slack eq "-"} { set hold_end cut }
  if {$class eq "cut"} {
    set setup_end cut
    set hold_end cut
  }
  set note [expr {[llength $multicycle] ? "multicycle [join $multicycle {, }]" : "-"}]
  lappend rows [list $mode $corner $input_edge_ns $name $direction $class $clock $edges [ns $delay_min] \
    [ns $delay_max] $load [ns $transition] [ns $bound] [ns $setup_slack] $setup_end [ns $setup_margin] \
    [ns $hold_slack] $hold_end [ns $hold_margin] [string map {" " _} $note]]
  puts [format "Ports: %-12s %-3s %-15s setup %8s hold %8s" $name $direction $class [ns $setup_slack] [ns $hold_slack]]
}

# Check that each idle input is a clock that the case analysis keeps out of the chip in this mode. Give
# it a clock, lift every case value and look for a path that the clock times. The constraints are not
# restored, because no figure is taken after this.
if {[llength $idle]} {
  foreach name $idle { create_clock -name idle_$name -period 100.0 [get_ports $name] }
  dict for {name port_facts} $facts {
    if {[dict exists $port_facts case]} { unset_case_analysis [get_ports $name] }
  }
  foreach name $idle {
    set timed [find_timing_paths -from [get_clocks idle_$name] -path_delay max -group_path_count 1]
    if {![llength $timed]} {
      lappend unclassified "$name: no path in this mode, and none as a clock without the case analysis"
    } else {
      puts "Ports: $name clocks [get_full_name [[lindex $timed 0] pin]] once the case analysis is lifted"
    }
  }
}

if {[llength $unclassified]} {
  foreach entry $unclassified { puts "Ports: cannot classify $entry" }
  error "Ports: [llength $unclassified] ports could not be classified in mode $mode"
}

# Write the table
set file [open $table_file w]
puts $file "# database $database $database_time"
puts $file "# spef $spef"
puts $file "# parasitics $parasitics"
puts $file "# constraints $sdc"
puts $file "# libraries $cell_lib $pad_lib $sram_corner"
puts $file [join {mode corner edge_ns port dir class clock clock_edges delay_min_ns delay_max_ns load_pf
  transition_ns bound_ns setup_slack_ns setup_end setup_time_ns hold_slack_ns hold_end hold_time_ns note} "\t"]
foreach row $rows { puts $file [join $row "\t"] }
close $file
puts "Ports: wrote [llength $rows] ports to $table_file"
