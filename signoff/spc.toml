# Stage position processor, whole chip

include = "signoff/spc.limits.toml"
design = "design.json"

# The placed design stands in for the layout until the routed one is written
[files]
synth = "build/flow/synth/spc_chip.v"
def = "build/flow/place.def"

# The input pads' fall delay follows the board's edge rate, so each mode is run at both ends of the edge range:
# once as it stands (3.5 ns) and once with -D input_edge_ns=0.12.
[vars]
input_edge_ns = "3.5"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { input_edge_ns = "$input_edge_ns", board_load_pf = "10.0" }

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

# Scan shift on the tester: inputs change 5 to 10 ns after the clock edge, outputs are strobed 10 ns before the next.
# Functional mode gives the scan ports the same budget and cuts their paths.
[[timing.port]]
name = "scan_*"
input_ns = [5.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The output pads' Liberty limits lie below the 10 pF board load, although their tables reach it
[[timing.macro_pin]]
name = ["u_pads.u_pad_e_*/pad", "u_pads.u_pad_s_spi_miso/pad", "u_pads.u_pad_s_irq/pad", "u_pads.u_pad_n_scan_out*/pad"]
reason = "a 10 pF board load on an output pad, inside its delay tables but above its Liberty capacitance limit"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
