# Setup timing for correlation with sign-off

# Time a routed database at the slow corner in functional mode, either as the routed ECO loads it (TC_SETUP=flow:
# both corners, the platform's RC, the constraints behind the tree) or as sign-off does (TC_SETUP=signoff: the slow
# corner alone, its SPEF read before and after the constraints). TC_PARASITICS names a SPEF, or "extract" for the
# flow's own extraction with TC_EXTRACT_ARGS, handed over by SPEF and scaled by TC_C_SCALE where given. The worst
# TC_COUNT endpoints go to TC_OUT for scripts/timing_compare.py.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "timing_compare: set $name" }
  return $::env($name)
}
proc opt {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set odb [need TC_ODB]
set setup [need TC_SETUP]
set parasitics [need TC_PARASITICS]
set out [need TC_OUT]
set period [opt TC_PERIOD 8.696]
set count [opt TC_COUNT 200]
set extract_words [opt TC_EXTRACT_ARGS ""]
set scratch [opt TC_SCRATCH [file dirname [file normalize $out]]]
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc [opt TC_SDC $root/constraints/func.sdc]
if {$setup ni {flow signoff}} { error "timing_compare: TC_SETUP is flow or signoff, not $setup" }

set platform [opt PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]
set pdk [opt PDK_ROOT /opt/pdk]
set rules [opt RCX_RULES $platform/rcx_patterns.rules]
set sram_dir $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# Libraries, in the order ORFS's read_liberty.tcl takes them from config.mk and the platform
set libs(slow) [concat [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  [lmap name $srams { string cat $sram_dir/$name _slow_1p08V_125C.lib }] \
  [list $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]]
set libs(fast) [concat [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib] \
  [lmap name $srams { string cat $sram_dir/$name _fast_1p32V_m55C.lib }] \
  [list $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]]

suppress_message STA 1212
if {$setup eq "flow"} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $libs($corner) { read_liberty -corner $corner $lib }
  }
} else {
  # Sign-off's slow corner: the kit's stdcell and pad views (the platform's lib folder holds the same files)
  foreach lib [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $pdk/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                    {*}[lmap name $srams { string cat $sram_dir/$name _slow_1p08V_125C.lib }]] {
    read_liberty $lib
  }
  set bondpad $root/flow/views/bondpad_70x70.lib
  if {[file exists $bondpad]} { read_liberty $bondpad }
}
read_db $odb

# Read a SPEF with its own hierarchy divider
proc read_parasitics {file} {
  set divider [lindex [exec grep -m1 DIVIDER $file] 1]
  if {[info commands sta::set_path_divider] ne ""} {
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
  } else {
    if {$divider ne "/"} { error "timing_compare: $file has the divider $divider" }
    read_spef $file
  }
}

# A SPEF read ahead of the SDC, as sign-off reads it, so that the SDC's clock arrivals see the wires
if {$parasitics ne "extract" && $setup eq "signoff"} { read_parasitics $parasitics }

if {$setup eq "flow"} {
  if {[info exists ::env(TC_PRE_SDC)]} { read_sdc $::env(TC_PRE_SDC) }
  source $platform/setRC.tcl
}

# The committed constraints, behind the tree
set ::clock_tree_built 1
set ::clk_period_ns $period
set ::input_edge_ns 3.0
set ::board_load_pf 10.0
set here [pwd]
cd $root
if {$setup eq "flow"} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  source $sdc
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  if {[info commands sta::set_analysis_type_cmd] ne ""} {
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
  } else {
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
  }
}
cd $here

if {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules {*}$extract_words
  if {"-for_timing" ni $extract_words} {
    file mkdir $scratch
    set spef $scratch/[file rootname [file tail $out]].spef
    write_spef $spef
    set scale [opt TC_C_SCALE ""]
    if {$scale ne ""} {
      # Sign-off's corner RC: the same extraction with the capacitance unit scaled (1.12 slow, 0.88 fast)
      lassign [exec grep -m1 {^\*C_UNIT} $spef] - value unit
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      exec sed -i "s/^\\*C_UNIT .*/$line/" $spef
      if {[exec grep -m1 {^\*C_UNIT} $spef] ne $line} { error "timing_compare: $spef: C_UNIT not scaled" }
      puts "timing_compare: $spef: $line"
    }
    read_parasitics $spef
  }
} else {
  read_parasitics $parasitics
}

# Worst endpoints, one path each, at the slow corner
set scene_args {}
if {$setup eq "flow"} { set scene_args [list [opt TC_SCENE_OPTION -scenes] slow] }
set ends [sta::find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack {*}$scene_args]

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} { return port }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} { return sram }
  if {[$master isPad]} { return pad }
  return reg
}
set rows {}
foreach end $ends {
  set pin [$end pin]
  set start [sta::get_property $end startpoint]
  set role [$end check_role]
  set slack [expr {[$end slack] * 1e9}]
  lappend rows [list [get_full_name $pin] $slack [get_full_name $start] \
    "[pin_kind $start]>[pin_kind $pin]:[string map {{ } _} $role]"]
}
set rows [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]]
set file [open $out w]
puts $file "# endpoint\tslack_ns\tstartpoint\tkind  setup=$setup parasitics=$parasitics extract_args=$extract_words odb=$odb"
foreach row $rows {
  lassign $row endpoint slack start kind
  puts $file [format "%s\t%.4f\t%s\t%s" $endpoint $slack $start $kind]
}
close $file
puts "timing_compare: [llength $rows] endpoints to $out, worst [format %.4f [lindex $rows 0 1]] ns at [lindex $rows 0 0]"
