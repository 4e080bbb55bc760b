# Stage position processor, whole chip

include = "signoff/spc.limits.toml"
design = "design.json"

# The whole chip takes about an hour to check, past some tools' own time-outs
patience = 2

[files]
synth = "build/flow/synth/spc_chip.v"
def = "build/flow/results/ihp-sg13g2/spc/base/6_final.def"
gds = "build/flow/spc_chip.gds"

# Release 3.3 is release 3.0's layout with gates added by two functional ECOs (flow/held_frame_eco.tcl,
# flow/load_stop_eco.tcl) and the core ring's VDD sides moved on TopMetal2 by a third (flow/ring_eco.tcl), whose
# supply shapes none of the kept items holds
[frozen]
start = "build/base/build/flow/results/ihp-sg13g2/spc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "clock_tree"]
except = ["held_frame_gate", "u_core.u_seq.pending$_DFFE_PP0P_", "load_stop_*", "u_core.u_seq.step*", "clockgate$_75"]
reason = "the first ECO adds the AND gate held_frame_gate, which clears the held-frame flag while solve_en is low, and moves the flag's D pin onto it; the second adds the nine load_stop cells, which send the step register to idle on a frame accepted with solve_en low during a load, and moves the step bits' D pins and their clock gate's enable onto them"

# The input pads' fall delay follows the board's edge rate, so each mode is run at both ends of the board's
# range of 0.12 to 3.0 ns (10 to 90%): once as it stands and once with -D input_edge_ns=0.12.
[vars]
input_edge_ns = "3.0"
clk_period_ns = "8.696"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { input_edge_ns = "$input_edge_ns", board_load_pf = "10.0", clk_period_ns = "$clk_period_ns" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { input_edge_ns = "$input_edge_ns", board_load_pf = "10.0" }

# Pads have Liberty views of their own beside the kit's standard cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SPI mode 0: the host changes spi_mosi and spi_cs_n at most 10 ns after the falling edge of spi_sclk
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 10.0]

# Scan shift on the tester: inputs change 5 to 10 ns after the clock edge, outputs are strobed 5 ns before the next.
# Functional mode gives the scan ports the same budget, bounds scan_in like a crossing and cuts scan_out.
[[timing.port]]
name = "scan_*"
input_ns = [5.0, 10.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The pad ring's cells and bond pads, whose views a routed DEF does not bring along. Their Liberty views come
# with each corner above, and the testbench has its own pad models.
[[macro]]
name = "sg13g2_io"
lib = {}
model = []

[[macro]]
name = "bondpad_70x70"
lib = "flow/views/bondpad_70x70.lib"
model = ["flow/views/bondpad_70x70.v"]

# The output pads' Liberty limits lie below the 10 pF board load, although their tables reach it
[[timing.macro_pin]]
name = ["u_pads.u_pad_e_*/pad", "u_pads.u_pad_s_spi_miso/pad", "u_pads.u_pad_s_irq/pad", "u_pads.u_pad_n_scan_out*/pad"]
reason = "a 10 pF board load on an output pad, inside its delay tables but above its Liberty capacitance limit"

# The scan swap also joins the test enable of every clock gate that synthesis inferred to test_mode, which the
# synthesised netlist ties low. Comparing with test_mode low keeps those gates as synthesis left them.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and inferred clock gates get their test enable then"

# Lockup latches of the scan chains, transparent while the clock of their rising-edge neighbour is low
[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_cross_*"]
reason = "lockup latches where a scan chain changes clock branch, edge or clock, which carry scan data only"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["sync", "spi_cs_n"]
reason = "asynchronous pins into their two-flop synchronisers: sync, and spi_cs_n for the register clock's request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ph_rx.rd_gray", "u_core.u_ph_rx.wr_gray", "u_core.u_spi.ack_toggle", "u_core.u_spi.req_toggle"]
reason = "Gray-coded FIFO pointers and the SPI request and acknowledge toggles, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_rst.ph_run", "u_core.u_clk_rst.u_sync_rst_ph.q"]
reason = "the receiver soft reset asserts the ph_clk side at once and is released there by its synchroniser, and the ph_clk side's ready flag enters clk through another"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_write", "u_core.u_spi.req_addr", "u_core.u_spi.req_wdata"]
reason = "SPI command, address and data, held in spi_clk until clk has taken them when the synchronised request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_data"]
reason = "SPI read data, held in clk from the request until spi_clk loads it after the synchronised acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ph_rx.g_fifo_row*"]
reason = "FIFO words, read in clk only once the synchronised write pointer shows them"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "rst_n asserts every reset at once; clk and ph_clk release it through synchronisers, and the SPI logic, whose clock runs only in a transaction, is released by the protocol at least half an spi_sclk period before the first edge"

# Falling-edge port registers take their clock through the input pad's falling delay, which at slow board edges is
# up to 2.7 ns longer than its rising delay
[[timing.offset]]
name = ["u_core.u_ph_rx.fall_*", "u_core.u_spi.spi_miso*"]
reason = "falling-edge capture and launch registers of the phase link and SPI, clocked through the input pad's slower falling edge"

# Scenario runs of the chip testbench beside the locked runs: SPI traffic through a sample, irq in idle, soft and pin
# resets, receiver wake-ups and PO_DELAY writes, which the locked vectors leave out and the clock gates of release
# 2.0 must pass. tests/gen/gen_power.py writes their vectors; tests/power/run.sh compares their figures too.
[[extra_bench]]
top = "spc_tb"
files = ["tb/spc_tb.sv"]
plusargs = [
  "+test=csr_traffic +vectors=tests/cases/power/csr_traffic.vec +verilator+rand+reset+2 +verilator+seed+41",
  "+test=csr_idle +vectors=tests/cases/power/csr_idle.vec +verilator+rand+reset+2 +verilator+seed+42",
  "+test=soft_resets +vectors=tests/cases/power/soft_resets.vec +verilator+rand+reset+2 +verilator+seed+43",
  "+test=pin_resets +vectors=tests/cases/power/pin_resets.vec +verilator+rand+reset+2 +verilator+seed+44",
  "+test=rx_wake +vectors=tests/cases/power/rx_wake.vec +verilator+rand+reset+2 +verilator+seed+45",
  "+test=po_link +vectors=tests/cases/power/po_link.vec +verilator+rand+reset+2 +verilator+seed+46",
]

# The chip testbench with probes bound into the clock gates, memory macros and po_clk multiplexers, so that
# mutants that only the chip's inside shows are caught: the solver root gate closed until the first register
# write, each memory's read gate open exactly after a read, and the PO_DELAY select (doc/verification.rst)
[[extra_bench]]
top = "spc_tb"
files = ["tb/spc_tb.sv", "tests/probes/gate_probes.sv"]
plusargs = [
  "+test=po_delay +verilator+rand+reset+2 +verilator+seed+17",
  "+test=workload +verilator+rand+reset+2 +verilator+seed+11",
]

# Lane 0's clamp of a modelled length to -2^47 u, which no run inside the solver's limits reaches. Six coordinates
# run out at the step limit for 48 samples, then axis 0 gets gains of -2^31 on all of them and the samples after it
# must show the clamped length in their residual. tests/gen/gen_limits.py writes the vectors.
[[extra_bench]]
top = "spc_tb"
files = ["tb/spc_tb.sv"]
plusargs = [
  "+test=model_clamp +vectors=tests/cases/limits/model_clamp.vec +verilator+rand+reset+2 +verilator+seed+51",
]

# Release 2.0: sign-off's power over the workload 10% below release 1.2's 14.452 mW. Memories count here and in no
# standard-cell target.
[[goal]]
figure = "power_mw"
max = 13.0
