# Power grid

# Supply pins of cells, memories and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid fed by the pads through the ring. The ring's TopMetal2 sides are wider than 5 um and as long as the
# core, so the kit's recommended rule TM2.bR sets their gap (CORE_RING_TM2_SPACING); TopMetal1 has no such rule.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(CORE_RING_WIDTH) \
  -spacings [list 3.0 $::env(CORE_RING_TM2_SPACING)] -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Memories in their own orientation. Their supply pins are Metal4 stripes across the short side, which horizontal
# Metal5 straps cross. The pitch puts straps of both nets over the VDD! band at the pin edge and over VDDARRAY!.
# Metal5 straps stay over the memories, because in the open core they would block the stacked vias down to the
# Metal1 rails and take signal tracks.
define_pdn_grid -name sram_flat -macro -cells {RM_IHPSG13_1P_.*} -orient {R0 MX MY R180}
add_pdn_stripe -grid sram_flat -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

# Turned memories have their stripes parallel to Metal5, so vertical TopMetal1 straps reach them through stacked vias
define_pdn_grid -name sram_turned -macro -cells {RM_IHPSG13_1P_.*} -orient {R90 R270 MXR90 MYR90}
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width 2.2 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}
