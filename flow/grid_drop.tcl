# Static drop of the supply grid at every cell's supply pin, for choosing decap sites where it is largest. The
# cells' power comes from the typical corner with the constraints' default activity; the sources are the supply
# ports' pad openings on TopMetal2, as sign-off feeds the grid.

set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(FLOW_ODB)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach {net_name volts} {VDD 1.2 VSS 0.0} {
  # One source on each pad opening of the net
  set sources $::env(DROP_DIR)/$net_name.vsrc
  set file [open $sources w]
  set count 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $file [format "%.3f, %.3f, %.3f, %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {([$box xMax] - [$box xMin]) / double($dbu)}] $volts]
        incr count
      }
    }
  }
  close $file
  if {!$count} { error "Drop: $net_name has no port shapes to feed it" }
  puts "Drop: $net_name fed at $count pad openings"
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $::env(DROP_DIR)/$net_name.csv
}
