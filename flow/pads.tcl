# Pad ring

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Join the pad supply pins to their nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows inside the bond pads and the seal ring
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Pad order on each side, west and east from south to north, north and south from west to east.
# A supply entry takes the next pad of that kind whose name carries the side's letter.
set sides {
  IO_WEST  w {iovss vss {ph_data[0]} {ph_data[1]} {ph_data[2]} {ph_data[3]} ph_clk ph_frame
              {ph_data[4]} {ph_data[5]} {ph_data[6]} {ph_data[7]} vdd iovdd}
  IO_EAST  e {iovss vss {po_data[0]} {po_data[1]} {po_data[2]} {po_data[3]} po_clk po_frame
              {po_data[4]} {po_data[5]} {po_data[6]} {po_data[7]} vdd iovdd}
  IO_SOUTH s {iovdd vdd vss rst_n sync spi_sclk clk spi_cs_n spi_mosi spi_miso irq vdd vss iovss}
  IO_NORTH n {iovdd iovss vdd {scan_in[0]} {scan_in[1]} {scan_in[2]} test_mode scan_en
              {scan_out[0]} {scan_out[1]} {scan_out[2]} vss iovdd iovss}
}
set supply_masters {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}

# Find the pad of a port, or the next free supply pad of a side
proc find_pad {block supply_masters used_pads entry letter} {
  if {[dict exists $supply_masters $entry]} {
    set master [dict get $supply_masters $entry]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {[[$inst getMaster] getName] eq $master && [string match "*_${letter}_*" [$inst getName]]
          && ![dict exists $used_pads [$inst getName]]} {
        return $inst
      }
    }
    error "no free $master pad left for side $letter"
  }
  set bterm [$block findBTerm $entry]
  if {$bterm eq "NULL"} { error "no port named $entry" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  error "port $entry reaches no pad"
}

# Spread each side's pads at an even pitch between the corners
set die [$block getDieArea]
set die_side [expr {double([$die dx]) / $dbu}]
set span_start [expr {$io_offset + $::env(IO_LENGTH)}]
set span [expr {$die_side - 2 * $span_start}]
set used_pads {}
foreach {row letter entries} $sides {
  set pitch [expr {$span / [llength $entries]}]
  set index 0
  foreach entry $entries {
    set inst [find_pad $block $supply_masters $used_pads $entry $letter]
    dict set used_pads [$inst getName] $row
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set location [expr {round($span_start + ($index + 0.5) * $pitch - $width / 2)}]
    place_pad -row $row -location $location [$inst getName]
    incr index
  }
}

# Every pad of the netlist must have a place
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![dict exists $used_pads [$inst getName]]} {
    error "pad [$inst getName] has no place in the ring"
  }
}
puts "Pads: placed [dict size $used_pads] at a pitch of [format %.1f [expr {$span / 14.0}]] um"

# Corners, fill and the abutted supply rails. The netlist's own corner cells take the places that place_corners
# finds, so that no second set is added.
place_corners sg13g2_Corner
set netlist_corners {}
set placed_corners {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_Corner"} continue
  if {[$inst isPlaced]} { lappend placed_corners $inst } else { lappend netlist_corners $inst }
}
if {[llength $netlist_corners] == 4} {
  foreach own [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $netlist_corners] \
          placed [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $placed_corners] {
    $own setOrient [$placed getOrient]
    $own setLocation {*}[$placed getLocation]
    $own setPlacementStatus FIRM
    odb::dbInst_destroy $placed
  }
}
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Bond pads outside each pad
place_bondpad -bond $::env(IO_BONDPAD_NAME) [dict keys $used_pads] -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows
