# PO_DELAY settings at board loads

set root $::env(SPC_ROOT)
set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(BOARD_CORNER)
set figures_file $::env(BOARD_FIGURES)
file delete -force $figures_file

# Settings and loads in pF
set settings {0 1 2 3 4 5 6 7}
if {[info exists ::env(BOARD_SETTINGS)]} { set settings $::env(BOARD_SETTINGS) }
set loads {1 2 3 4 5 6 7 8 9 10}
if {[info exists ::env(BOARD_LOADS)]} { set loads $::env(BOARD_LOADS) }
set case_analysis 1
if {[info exists ::env(BOARD_CASE_ANALYSIS)]} { set case_analysis $::env(BOARD_CASE_ANALYSIS) }
foreach setting $settings {
  if {![string is integer -strict $setting] || $setting < 0 || $setting > 7} {
    error "Board settings: setting $setting is not in 0..7"
  }
}
foreach load $loads {
  if {![string is double -strict $load] || $load <= 0.0} { error "Board settings: load $load is not in pF" }
}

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
  default { error "Board settings: unknown corner $corner" }
}
read_liberty $kit/lib/$cell_lib.lib
read_liberty $kit/lib/$pad_lib.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram_corner.lib

# Load the layout
set database $::env(BOARD_ODB)
if {![file exists $database]} { error "Board settings: $database not found" }
read_db $database
puts "Board settings: read $database ([clock format [file mtime $database] -format {%Y-%m-%d %H:%M}])"

# Read the functional constraints. The loads set below come before the parasitics are read, so that the timer
# sees both.
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set clock_port [get_ports po_clk]
set data_ports [get_ports {po_data[*] po_frame}]
if {[llength $data_ports] != 9} { error "Board settings: found [llength $data_ports] data and frame ports, not 9" }
set_load [lindex $loads 0] $clock_port
set_load [lindex $loads 0] $data_ports

# Find the delay select pins: bit 0 and bit 1 of the select drive S0 and S1 of both four-way multiplexers of
# po_clk and of the nine data multiplexers, bit 2 the S pins of the two-way ones
set select_names {
  u_core.u_po_delay.u_mux_low/S0 1 0  u_core.u_po_delay.u_mux_high/S0 1 0  u_core.u_po_delay.g_data*.u_mux/S0 9 0
  u_core.u_po_delay.u_mux_low/S1 1 1  u_core.u_po_delay.u_mux_high/S1 1 1  u_core.u_po_delay.g_data*.u_mux/S1 9 1
  u_core.u_po_delay.u_mux_out/S 1 2   u_core.u_po_delay.g_data*.u_mux_out/S 9 2
}
set select_pins {}
set absent {}
foreach {name count bit} $select_names {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != $count} {
    lappend absent "$name ([llength $pins] of $count)"
  } else {
    lappend select_pins $pins $bit
  }
}
if {$case_analysis && [llength $absent]} {
  error "Board settings: delay select pins missing from the layout: [join $absent {, }]"
}
if {!$case_analysis} {
  puts "Board settings: case analysis on the delay select is off, [llength $absent] of 8 select pin groups missing"
}

# Read or estimate the parasitics
set spef [expr {[info exists ::env(BOARD_SPEF)] ? $::env(BOARD_SPEF) : ""}]
source $root/flow/stage_parasitics.tcl

# Time every setting and pair of loads
proc worst_slack {ports delay edge} {
  set paths [find_timing_paths -${edge}_to $ports -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} { error "Board settings: no $delay path to a $edge data edge" }
  set slack [[lindex $paths 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e-8} {
    error "Board settings: $delay slack to a $edge data edge is not a time ($slack)"
  }
  return [expr {$slack * 1e9}]
}

set figures {}
set start [clock seconds]
foreach setting $settings {
  # Hold the select at this setting, on the multiplexers of po_clk and of the data alike
  if {$case_analysis} {
    foreach {pins bit} $select_pins {
      set_case_analysis [expr {($setting >> $bit) & 1}] $pins
    }
  }

  set shown 0
  foreach clock_load $loads {
    set_load $clock_load $clock_port
    foreach data_load $loads {
      set_load $data_load $data_ports
      set row [list $setting $clock_load $data_load]
      foreach {delay edge} {max rise max fall min rise min fall} {
        lappend row [worst_slack $data_ports $delay $edge]
      }
      lappend figures $row
      if {!$shown} {
        set path [lindex [find_timing_paths -to $data_ports -path_delay max -sort_by_slack] 0]
        set clock_delay [expr {[$path target_clk_delay] * 1e9}]
        puts [format "Board settings: setting %d, po_clk %g pF, reaches its pin %.3f ns after clk (early)" \
          $setting $clock_load $clock_delay]
        report_checks -to $data_ports -path_delay max -format full_clock_expanded -digits 3
        set shown 1
      }
    }
  }
  set slacks [lmap row [lrange $figures end-[expr {[llength $loads] ** 2 - 1}] end] {
    tcl::mathfunc::min {*}[lrange $row 3 end]
  }]
  puts [format "Board settings: setting %d timed, worst slack %.3f ns (%d s)" $setting \
    [tcl::mathfunc::min {*}$slacks] [expr {[clock seconds] - $start}]]

  if {$case_analysis} {
    foreach {pins bit} $select_pins {
      unset_case_analysis $pins
    }
  }
}

# Write the figures
set file [open $figures_file w]
puts $file "corner $corner"
puts $file "source layout board_settings.tcl"
puts $file "database $database"
puts $file "database_time [clock format [file mtime $database] -format {%Y-%m-%dT%H:%M:%S}]"
puts $file "parasitics $parasitics"
puts $file "case_analysis [expr {$case_analysis ? "on" : "off"}]"
puts $file "settings $settings"
puts $file "loads $loads"
foreach row $figures {
  puts $file [format "figure %d %g %g %.6f %.6f %.6f %.6f" {*}$row]
}
puts $file "end [llength $figures]"
close $file
puts "Board settings: wrote [llength $figures] figures of the $corner corner to $figures_file"
