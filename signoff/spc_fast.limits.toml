# Stage position processor, whole chip, 125 MHz grade: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # twice the planned 31,000 at three lanes

[limits]
ir_drop_pct = 3.0              # static, each core rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                 # filled chip

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.000              # 125 MHz grade
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

# Phase link forwarded clock
[[timing.clock]]
name = "ph_clk"
modes = ["func"]
period_ns = 20.0               # 50 MHz, both edges
uncertainty_ns = [0.05, 0.26]

# SPI clock
[[timing.clock]]
name = "spi_clk"
modes = ["func"]
period_ns = 40.0               # 25 MHz at most
uncertainty_ns = [0.05, 0.26]

# Position link clock, clk divided by three
[[timing.clock]]
name = "po_clk"
modes = ["func"]
period_ns = 24.000
uncertainty_ns = [0.05, 0.26]

# Phase link: center-aligned DDR, valid 3 ns either side of each edge
[[timing.port]]
name = "ph_data*"
modes = ["func"]
input_ns = [3.0, 7.0]
both_edges = true
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "ph_frame"
modes = ["func"]
input_ns = [3.0, 7.0]
both_edges = true
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

# Position link: within 1.5 ns of the forwarded po_clk edge
[[timing.port]]
name = "po_data*"
modes = ["func"]
output_ns = [1.5, -1.5]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "po_frame"
modes = ["func"]
output_ns = [1.5, -1.5]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

# SPI mode 0: MISO valid 18 ns after SCLK falls, sampled on the next rise at 25 MHz
[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 2.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

# Board drivers and loads on every pad
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Throughput and latency of the sustained workload
[[goal]]
figure = "bench_solution_interval_cycles"
max = 1150

[[goal]]
figure = "bench_latency_cycles"
max = 1000

# Outline frozen with the RTL: square core at 52% starting utilisation inside the 56-pad ring
[[goal]]
figure = "die_area_um2"
max = 6280000
