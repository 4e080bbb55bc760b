# Synthesis of the chip

set top        $::env(SYNTH_TOP)
set sources    $::env(SYNTH_SOURCES)
set sdc        $::env(SYNTH_SDC)
set out_dir    $::env(SYNTH_OUT_DIR)
set kit        $::env(PLATFORM_DIR)
set sram_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out_dir $out_dir/stages

# Load the slow corner, standard cells first for the units
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/lib/sg13g2_io_dummy.lib
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
flow_source $kit/setRC.tcl
set_thread_count $::env(SYNTH_THREADS)

# Keep pads, hold cells and the cells that the platform bars out of the mapping
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_dlygate* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the source under its name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs rst_n

# Gate register enables with the scan-ready gate, in the always-on units and, below their root gates, in the
# sequencer, the reciprocal unit and the map unit. Inferred gates get SCE from the low tie cell, and the scan swap
# joins it to test_mode. The lanes' accumulators keep their enable multiplexers: with gates on them the
# equivalence proof of the netlist ends without an answer (README.rst, "Equivalence checking").
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8 \
  {u_core.u_ph_rx.* u_core.u_po_tx.* u_core.u_spi.* u_core.u_csr.* u_core.u_clk_rst.*
   u_core.u_seq.* u_core.u_recip.* u_core.u_map.*}

# Read the design, at the lane count of the environment where one is given
set parameters {}
if {[info exists ::env(SYNTH_LANES)] && $::env(SYNTH_LANES) ne ""} {
  lappend parameters -parameter LANES=$::env(SYNTH_LANES)
}
read_rtl -top $top {*}$parameters {*}$sources
read_sdc $sdc

# Leave room for what layout adds: a late derate 5% over sign-off's, and the setup of the scan flops that replace
# the plain ones after the floorplan
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10
set_clock_uncertainty -setup [expr {0.26 + $::env(SYNTH_SCAN_MARGIN)}] [get_clocks {clk ph_clk spi_clk}]

# The forwarded po_clk reaches its pin through the same register and pad as the data, which ideal clocks cannot
# show, so its outputs would count as missed by the pad delay and slow the build of clk. They are timed after the
# clock tree.
set_false_path -to [get_ports {po_data[*] po_frame}]

# Time rst_n and test_mode against clk. Clock gating takes no enable behind a reset that is neither named nor
# timed, and rst_n reaches every register only through its pad, which hides it from set_reset_inputs, and through
# the test-mode bypass. Only the paths into the link clocks keep the bound of the constraints.
unset_path_exceptions -from [get_ports rst_n]
set_input_delay 0.0 -clock clk [get_ports {rst_n test_mode}]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks {ph_clk spi_clk}]

# Leave sync to layout, which bounds it by its set_max_delay
set_false_path -from [get_ports sync]

# Keep every pad, also those whose core side is unread until the scan chains are stitched
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPad*} *]

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
write_netlist $out_dir/$top.v

# Write the hints that the equivalence job needs beside the stages
write_hints $out_dir/hints
