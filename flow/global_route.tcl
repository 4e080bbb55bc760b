# Global route of the placed design

set results $::env(FLOW_RESULTS)
set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $results/3_place.odb
read_sdc $::env(SPC_ROOT)/constraints/func.sdc
source $kit/setRC.tcl

# Route signals on Metal2 to Metal5 with the platform's adjustments
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.05
global_route -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt -allow_congestion -verbose

# Report the slack with routed wires; the router prints overflow and wire length above
estimate_parasitics -global_routing
set paths [find_timing_paths -path_group clk -sort_by_slack]
puts [format "Setup clk worst slack at global route %.3f ns" [expr {[[lindex $paths 0] slack] * 1e9}]]
