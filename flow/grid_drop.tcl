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
source $::env(SPC_ROOT)/flow/supply_drop.tcl
supply_drop VDD 1.2 $::env(DROP_DIR)
supply_drop VSS 0.0 $::env(DROP_DIR)
