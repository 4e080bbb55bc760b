# Routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc

# Read the committed constraints behind the tree, as the clock stage does
set ::clock_tree_built 1
read_sdc $::env(SPC_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract_args

source $::env(SPC_ROOT)/flow/clock_arrivals.tcl
source $::env(ECO_ROUTING_TCL)
source $::env(ECO_REPAIR_TCL)

# The clock-tree stage has delayed the early leaves, so the routed tree is only reported here
route_edits
route_edits -detailed -extract_args $extract_args
report_clk "as routed"

# Time the routed design on sign-off's corner RC: the same extraction rules, with the capacitance scaled as its
# slow and fast corners scale it. Timed at nominal capacitance, release 2.0's flow read sign-off's worst 200
# endpoints up to 0.57 ns better than sign-off did (doc/timing_correlation.rst).
proc read_corner_parasitics {label} {
  set nominal $::env(RESULTS_DIR)/5_2_eco_nominal.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  set stream [open $nominal]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text -> value unit]} { error "ECO: $nominal has no *C_UNIT line" }
  foreach corner {slow fast} scale [list $::env(ECO_SLOW_C_SCALE) $::env(ECO_FAST_C_SCALE)] {
    set scaled $::env(RESULTS_DIR)/5_2_eco_$corner.spef
    set stream [open $scaled w]
    puts -nonewline $stream [regsub -line {^\*C_UNIT\s+\S+\s+\S+\s*$} $text "*C_UNIT [expr {$value * $scale}] $unit"]
    close $stream
    read_spef -corner $corner $scaled
  }
  file delete $nominal
  puts "ECO: $label: parasitics at sign-off's corner RC, capacitance x$::env(ECO_SLOW_C_SCALE) slow and\
    x$::env(ECO_FAST_C_SCALE) fast"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
read_corner_parasitics "before repair"

# Repair setup and hold at both corners, then place and route what changed

# Leave irq out of setup repair. Its path ends in its pad's delay into the board's load, which no repair shortens,
# and the repair stopped at it (-0.103 ns here, +0.047 ns in sign-off's timing of the same build) without
# touching the 64 ends behind it.
set_false_path -setup -to [get_ports irq]
repair_price $::env(ECO_AREA_PER_PERIOD)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_path_exceptions -setup -to [get_ports irq]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Test mode puts clk on the phase-link and SPI flops through the test-mode multiplexers, so the paths that
# functional mode bounds as crossings into clk are timed for hold in shift mode, across the skew between the
# root-gated groups and those flops (the SPI's held request into the register clock's group missed by up to
# 0.02 ns at the fast corner in one build). Repair their hold with test_mode high and those crossings' hold
# exceptions lifted, then put functional mode back. scan_en stays low, so that the repair still sees the D pins'
# setup checks.
set shift_crossings [list \
  [get_cells {u_core.u_spi.req_toggle* u_core.u_spi.req_write* u_core.u_spi.req_addr* u_core.u_spi.req_wdata*}] \
  [get_cells {u_core.u_ph_rx.wr_gray*}] [get_cells {u_core.u_ph_rx.g_fifo_row*}] \
  [get_cells {u_core.u_clk_rst.u_sync_rst_ph.q*}]]
foreach cells $shift_crossings { unset_path_exceptions -hold -from $cells -to [get_clocks clk] }
set_case_analysis 1 [get_ports test_mode]
puts "ECO: test mode, before hold repair"
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
puts "ECO: test mode, after hold repair"
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports test_mode]
foreach cells $shift_crossings { set_false_path -hold -from $cells -to [get_clocks clk] }
puts "ECO: functional mode again"
report_worst_slack -min -digits 3
set result [route_edits -detailed -extract_args $extract_args]
puts "ECO: repair routed: $result"
global_route -end_incremental
report_clk "repaired"
read_corner_parasitics "after repair"

# List the worst clk paths after the repair
set reports $::env(REPORTS_DIR)
set stage_name eco
source $::env(SPC_ROOT)/flow/worst_paths.tcl
check_placement

# Count the decap, which must come through the ECO whole
set decap 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} { incr decap }
}
if {$decap == 0} { error "ECO: no decap left in the layout" }
puts "ECO: $decap decap cells kept"

write_db $::env(RESULTS_DIR)/5_2_route.odb
