# Functional mode

# Board edge rate and load, set per sign-off run
if {![info exists input_edge_ns]} { set input_edge_ns 3.0 }
if {![info exists board_load_pf]} { set board_load_pf 10.0 }
if {![info exists po_clk_load_pf]} { set po_clk_load_pf $board_load_pf }
if {![info exists po_data_load_pf]} { set po_data_load_pf $board_load_pf }

# Core clock period: 8.696 ns for the 115 MHz grade, 8.000 ns for the 125 MHz grade. A sign-off run sets it, and the
# layout flow passes it in CLK_PERIOD_NS.
if {![info exists clk_period_ns]} {
  if {[info exists ::env(CLK_PERIOD_NS)]} {
    set clk_period_ns $::env(CLK_PERIOD_NS)
  } else {
    set clk_period_ns 8.696
  }
}

# Core clock
create_clock -name clk -period $clk_period_ns [get_ports clk]

# Phase link forwarded clock, both edges used
create_clock -name ph_clk -period 20.0 [get_ports ph_clk]

# SPI clock
create_clock -name spi_clk -period 40.0 [get_ports spi_sclk]

# Position link clock, clk divided by three, high for one clk period
create_generated_clock -name po_clk -source [get_ports clk] -master_clock clk -edges {1 3 7} [get_ports po_clk]

# Clock uncertainty
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional mode holds test and scan controls low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board edges and loads. The board edge is given between 10 and 90%, where the pad library measures it, and the
# constraints are read at the standard cells' 20 to 80%, so it is scaled by 0.75.
set_input_transition [expr {$input_edge_ns * 0.75}] [all_inputs]
set_load $board_load_pf [all_outputs]
set_load $po_clk_load_pf [get_ports po_clk]
set_load $po_data_load_pf [get_ports {po_data[*] po_frame}]

# Phase link, center aligned on both edges
set ph_inputs [get_ports {ph_data[*] ph_frame}]
set_input_delay -clock ph_clk -max 7.0 $ph_inputs
set_input_delay -clock ph_clk -min 3.0 $ph_inputs
set_input_delay -clock ph_clk -clock_fall -max 7.0 -add_delay $ph_inputs
set_input_delay -clock ph_clk -clock_fall -min 3.0 -add_delay $ph_inputs

# Position link, each data edge within 1.5 ns of the po_clk edge at the pins
set po_outputs [get_ports {po_data[*] po_frame}]
set_output_delay -clock po_clk -max -1.5 $po_outputs
set_output_delay -clock po_clk -min 1.5 $po_outputs

# Hold the delay select at its reset setting (2). It is a configuration register that loads from PO_DELAY only at
# the clk edge one period after po_clk falls, when every tap of the line is low and the data in the line hold
# still, so no timed edge ever passes a changing select. The data multiplexers share it, with their inputs joined.
# The board check times each setting apart.
set_case_analysis 0 [get_pins {u_core.u_po_delay.u_mux_low/S0 u_core.u_po_delay.u_mux_high/S0
                               u_core.u_po_delay.g_data*.u_mux/S0}]
set_case_analysis 1 [get_pins {u_core.u_po_delay.u_mux_low/S1 u_core.u_po_delay.u_mux_high/S1
                               u_core.u_po_delay.g_data*.u_mux/S1}]
set_case_analysis 0 [get_pins {u_core.u_po_delay.u_mux_out/S u_core.u_po_delay.g_data*.u_mux_out/S}]

# The data registers run on clk with a one-in-three enable in phase with po_clk, so only the clk edge that
# coincides with the po_clk edge launches. Compare data and clock on that same edge.
set_multicycle_path 0 -setup -start -to $po_outputs
set_multicycle_path -1 -hold -start -to $po_outputs

# SPI mode 0, host changes spi_mosi and spi_cs_n only after the falling edge and samples spi_miso on the rising edge
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -clock_fall -max 10.0 $spi_inputs
set_input_delay -clock spi_clk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_clk -max 2.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# Scan ports carry data only in shift mode. They keep the tester's budget here. scan_in feeds the first flops of
# chains that start on ph_clk and spi_clk, so its paths are bounded like a crossing rather than cut, and scan_out
# is cut because functional mode never drives it with meaning. The bound counts the port's 10 ns input delay, so it
# is 18 ns for 8 ns inside the chip.
set_input_delay -clock clk -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 5.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 5.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
set_max_delay 18.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Crossings and asynchronous inputs. A bound that ends in clk is one clk period. One that ends in ph_clk is half a
# ph_clk period, since the receiver's registers use both its edges, and one that ends in spi_clk is half an spi_clk
# period, since spi_miso is loaded on its falling edge. A Gray pointer is also held to one period of its launching
# clock, so that no two of its steps are in flight together. Board-facing bounds and the lockup latches' stay fixed
# in ns.
set board_bound_ns 8.0
set to_clk_ns $clk_period_ns
set to_ph_clk_ns 10.0
set to_spi_clk_ns 20.0

# irq is a level that the host reads without a clock, so it gets a bound instead of a budget
set_max_delay $board_bound_ns -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# rst_n asserts asynchronously and is released through the reset synchronisers
set_max_delay $board_bound_ns -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# sync is asynchronous and enters through its synchroniser
set_max_delay $board_bound_ns -ignore_clock_latency -from [get_ports sync]
set_false_path -hold -from [get_ports sync]

# spi_cs_n is asynchronous to clk and enters the register clock's request through its synchroniser. The bound
# counts the port's 10 ns input delay against spi_clk, so it adds 10 ns to the clk period inside the chip.
set_max_delay [expr {$to_clk_ns + 10.0}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk]

# FIFO write pointer into clk, Gray coded, so its bits must arrive within one clk period of each other
set_max_delay $to_clk_ns -ignore_clock_latency -from [get_cells {u_core.u_ph_rx.wr_gray*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_core.u_ph_rx.wr_gray*}] -to [get_clocks clk]

# FIFO read pointer into ph_clk, Gray coded and launched by clk
set_max_delay [expr {min($to_ph_clk_ns, $clk_period_ns)}] -ignore_clock_latency -from [get_cells {u_core.u_ph_rx.rd_gray*}] -to [get_clocks ph_clk]
set_false_path -hold -from [get_cells {u_core.u_ph_rx.rd_gray*}] -to [get_clocks ph_clk]

# FIFO words are read in clk only after the synchronised write pointer shows them, two clk cycles after the write
set_max_delay $to_clk_ns -ignore_clock_latency -from [get_cells {u_core.u_ph_rx.g_fifo_row*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_core.u_ph_rx.g_fifo_row*}] -to [get_clocks clk]

# Receiver soft reset asserts the ph_clk side asynchronously, and its release is synchronised there
set_max_delay $to_ph_clk_ns -ignore_clock_latency -from [get_cells {u_core.u_clk_rst.ph_run*}] -to [get_clocks ph_clk]
set_false_path -hold -from [get_cells {u_core.u_clk_rst.ph_run*}] -to [get_clocks ph_clk]

# The ph_clk side's out-of-reset flag enters clk through a synchroniser
set_max_delay $to_clk_ns -ignore_clock_latency -from [get_cells {u_core.u_clk_rst.u_sync_rst_ph.q*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_core.u_clk_rst.u_sync_rst_ph.q*}] -to [get_clocks clk]

# SPI request toggle into clk through its synchroniser, with command, address and data held until it is seen
set spi_held [get_cells {u_core.u_spi.req_toggle* u_core.u_spi.req_write* u_core.u_spi.req_addr* u_core.u_spi.req_wdata*}]
set_max_delay $to_clk_ns -ignore_clock_latency -from $spi_held -to [get_clocks clk]
set_false_path -hold -from $spi_held -to [get_clocks clk]

# SPI acknowledge toggle into spi_clk through its synchroniser, with the read data held since the request
set spi_answer [get_cells {u_core.u_spi.ack_toggle* u_core.u_spi.read_data*}]
set_max_delay $to_spi_clk_ns -ignore_clock_latency -from $spi_answer -to [get_clocks spi_clk]
set_false_path -hold -from $spi_answer -to [get_clocks spi_clk]

# Scan lockup latches pass scan data between clocks only while scan_en is high, which functional mode never has,
# so each crossing through one is bounded rather than timed against the two clocks, fixed in ns
set_max_delay $board_bound_ns -ignore_clock_latency -from [get_cells {scan_cross_*}]
set_false_path -hold -from [get_cells {scan_cross_*}]
