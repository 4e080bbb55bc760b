# Scan shift mode

# Board edge rate and load, set per sign-off run
if {![info exists input_edge_ns]} { set input_edge_ns 3.0 }
if {![info exists board_load_pf]} { set board_load_pf 10.0 }

# Core clock at the tester's shift rate. The clock multiplexers put it on the phase link and SPI flops too.
create_clock -name clk -period 40.0 [get_ports clk]

# Clock uncertainty
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift mode holds test mode and scan enable high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board edges and loads, the edge scaled from the pads' 10 to 90% to the cells' 20 to 80%
set_input_transition [expr {$input_edge_ns * 0.75}] [all_inputs]
set_load $board_load_pf [all_outputs]

# Tester drives inputs between 5 and 10 ns after the clock edge and strobes outputs 5 ns before the next one
set tester_inputs [get_ports {rst_n sync spi_cs_n spi_mosi ph_data[*] ph_frame scan_in[*]}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 5.0 $tester_inputs
set_output_delay -clock clk -max 5.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
