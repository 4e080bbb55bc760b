# Hand-off views read back

source $::env(SPC_ROOT)/flow/views_kit.tcl
set views $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
set part $::env(VIEWS_CHECK)
set failures 0

proc fail {message} {
  global failures
  puts "Views check: FAILED: $message"
  incr failures
}

proc require {path} {
  if {![file exists $path] || [file size $path] == 0} { error "Views check: $path is missing or empty" }
  return $path
}

# Tell a supply port by the pins on its net, since a netlist read from Verilog marks no net as a supply. The
# bond pads' pins have no use and are passed over.
proc port_use {bterm} {
  set uses {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "COVER"} { dict set uses [[$iterm getMTerm] getSigType] 1 }
  }
  set uses [dict keys $uses]
  if {$uses in {POWER GROUND}} { return $uses }
  return SIGNAL
}

# Write the instance count of each master and the ports of the linked netlist
proc write_netlist_figures {name} {
  global check_dir
  set block [ord::get_db_block]
  set counts {}
  foreach inst [$block getInsts] { dict incr counts [[$inst getMaster] getName] }
  set file [open $check_dir/masters_$name.txt w]
  dict for {master count} $counts { puts $file "$master $count" }
  close $file
  set file [open $check_dir/ports_$name.txt w]
  foreach bterm [$block getBTerms] { puts $file "[$bterm getName] [port_use $bterm] [$bterm getIoType]" }
  close $file
  puts "Views check: $name netlist links with [llength [$block getInsts]] instances of [dict size $counts] masters\
    and [llength [$block getBTerms]] ports"
}

switch $part {
  lef {
    # Read the abstract beside the netlist with supply pins, which gives the ports and bond pads it must show
    read_kit_lefs
    read_lef [require $views/spc_chip.lef]
    read_verilog [require $views/spc_chip_pg.v]
    link_design spc_chip
    write_netlist_figures pg
    set chip NULL
    foreach lib [[ord::get_db] getLibs] {
      if {[$lib findMaster spc_chip] ne "NULL"} { set chip [$lib findMaster spc_chip] }
    }
    if {$chip eq "NULL"} { error "Views check: spc_chip.lef holds no cell spc_chip" }

    # Compare pins with ports, and count one port of the abstract for each bond pad
    set block [ord::get_db_block]
    set bond_pads 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "COVER"} { incr bond_pads }
    }
    set ports {}
    foreach bterm [$block getBTerms] { dict set ports [$bterm getName] [port_use $bterm] }
    set pin_ports 0
    set signal 0
    foreach mterm [$chip getMTerms] {
      set name [$mterm getName]
      set count [llength [$mterm getMPins]]
      incr pin_ports $count
      if {![dict exists $ports $name]} {
        fail "LEF pin $name is no port of the netlist"
        continue
      }
      if {[$mterm getSigType] ne [dict get $ports $name]} {
        fail "LEF pin $name is [$mterm getSigType], the netlist's port [dict get $ports $name]"
      }
      if {$count == 0} { fail "LEF pin $name has no shape" }
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signal
        if {$count != 1} { fail "LEF signal pin $name has $count ports" }
      }
      dict unset ports $name
    }
    if {[dict size $ports]} { fail "LEF lacks the pins [dict keys $ports]" }
    if {$pin_ports != $bond_pads} { fail "LEF has $pin_ports pin ports for $bond_pads bond pads" }
    puts "Views check: LEF cell spc_chip with [llength [$chip getMTerms]] pins ($signal signal) and $pin_ports ports,\
      for $bond_pads bond pads"
  }

  netlist {
    read_kit_lefs
    read_verilog [require $views/spc_chip.v]
    link_design spc_chip
    write_netlist_figures plain
  }

  corner {
    # Load one corner, annotate its parasitics onto the netlist and read its timing model
    set corner $::env(VIEWS_CORNER)
    read_corner_libraries $corner
    read_verilog [require $views/spc_chip.v]
    link_design spc_chip
    read_spef [require $views/spc_chip_$corner.spef]
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> missing partial]} {
      error "Views check: no count in the annotation report"
    }
    if {$missing || $partial} {
      puts $annotation
      fail "$corner parasitics miss $missing drivers and $partial in part"
    } else {
      puts "Views check: $corner parasitics annotated on every driver"
    }

    # Find the clock ports of the functional constraints
    read_sdc [require $views/func.sdc]
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if {[$source is_top_level_port]} { dict set clock_ports [get_full_name $source] [get_name $clock] }
      }
    }
    if {![dict size $clock_ports]} { fail "func.sdc puts no clock on a port" }

    if {[catch {read_liberty [require $views/spc_chip_$corner.lib]} message]} {
      error "Views check: $corner model does not read: $message"
    }
    set cell [get_lib_cells -quiet spc_chip_$corner/spc_chip]
    if {$cell eq ""} { error "Views check: spc_chip_$corner.lib holds no cell spc_chip" }

    # Compare the model's pins with the netlist's ports
    set pins [lsort [lmap pin [get_lib_pins spc_chip_$corner/spc_chip/*] {get_name $pin}]]
    set ports [lsort [lmap port [get_ports *] {get_name $port}]]
    foreach port $ports {
      if {$port ni $pins} { fail "$corner model lacks the pin $port" }
    }
    foreach pin $pins {
      if {$pin ni $ports} { fail "$corner model pin $pin is no port of the netlist" }
    }

    # Count the arcs that start or end at each clock port
    set from {}
    set to {}
    foreach arc_set [$cell timing_arc_sets] {
      set role [$arc_set role]
      dict lappend from [get_name [$arc_set from]] $role
      if {[get_name [$arc_set from]] ne [get_name [$arc_set to]]} { dict lappend to [get_name [$arc_set to]] $role }
    }
    dict for {port clock} $clock_ports {
      set starting [expr {[dict exists $from $port] ? [dict get $from $port] : {}}]
      set ending [expr {[dict exists $to $port] ? [dict get $to $port] : {}}]
      if {[get_property [get_ports $port] direction] eq "output"} {
        if {![llength $ending]} { fail "$corner model has no arc to the clock output $port" }
      } else {
        if {[llength [lsearch -all -glob $starting "*clock tree path"]] == 0} {
          fail "$corner model has no clock latency at $port"
        }
        if {[llength $starting] - [llength [lsearch -all -regexp $starting {clock tree path|width|period}]] == 0} {
          fail "$corner model has no check or output arc from $port"
        }
      }
      puts "Views check: $corner model, clock $clock at $port, [llength $starting] arcs from it and\
        [llength $ending] to it"
    }
    puts "Views check: $corner model with [llength $pins] pins and [llength [$cell timing_arc_sets]] arc sets"
  }

  sdc {
    # Read a mode's constraints as handed off, or the committed files with the variables set as sign-off sets
    # them, and write what the timer holds, so that the two can be compared
    set mode $::env(VIEWS_MODE)
    read_corner_libraries typ_1p20V_25C
    read_verilog [require $views/spc_chip.v]
    link_design spc_chip
    if {$::env(VIEWS_SDC_SOURCE) eq "views"} {
      read_sdc [require $views/$mode.sdc]
    } else {
      foreach {name value} $::env(VIEWS_SDC_VARS) { set ::$name $value }
      foreach path $::env(VIEWS_SDC_FILES) { read_sdc $::env(SPC_ROOT)/$path }
    }
    write_sdc -no_timestamp $check_dir/sdc_${mode}_$::env(VIEWS_SDC_SOURCE).sdc
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    puts "Views check: $mode constraints ([string map {views "as handed off" committed "committed"}\
      $::env(VIEWS_SDC_SOURCE)]) read, clocks [join $clocks {, }]"
  }

  default { error "Views check: unknown part $part" }
}

if {$failures} { exit 1 }
