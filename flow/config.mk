# Layout settings of the chip

export DESIGN_NAME     = spc_chip
export DESIGN_NICKNAME = spc
export PLATFORM        = ihp-sg13g2
export SDC_FILE        = $(SPC_ROOT)/constraints/func.sdc

# Clock period of the layout
include $(SPC_ROOT)/flow/period.mk

# Memories and corners
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach name,$(SRAMS),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS       = $(foreach name,$(SRAMS),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Floorplan
export FOOTPRINT_TCL      = $(SPC_ROOT)/flow/pads.tcl
export PRE_FLOORPLAN_TCL  = $(SPC_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(SPC_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SPC_ROOT)/flow/macros.tcl
export TAPCELL_TCL        = $(SPC_ROOT)/flow/rows.tcl
export PDN_TCL            = $(SPC_ROOT)/flow/pdn.tcl
export POST_PDN_TCL       = $(SPC_ROOT)/flow/check_supplies.tcl
export MAKE_TRACKS        = $(SPC_ROOT)/flow/tracks.tcl
export CORE_UTILIZATION_TARGET = 52
# Core frozen with release 1.0's netlist at 52% (runs/04-final-signoff.rst)
export CORE_SIZE          = 1781.28 1784.16
export CORE_RING_GAP      = 40
export SRAM_ARRANGEMENT  ?= corners
export SRAM_ESCAPE        = 120
export CAL_SRAM_LIFT      = 100
export CORE_RING_WIDTH    = 10.0
# Gap between the core ring's two TopMetal2 sides, 5.0 um by the kit's recommended rule TM2.bR; release 3.0's
# layout, built with 3.0 um, gets it from flow/ring_eco.tcl
export CORE_RING_TM2_SPACING = 5.0
export MACRO_ROW_HALO     = 4
export REMOVE_ABC_BUFFERS = 1
export SKIP_REPAIR_TIE_FANOUT = 0
export DONT_BUFFER_PORTS  = 1
export DONT_USE_CELLS += sg13g2_IOPad*

# Placement
export PLACE_DENSITY           = 0.60
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_GLOBAL_PLACE_TCL   = $(SPC_ROOT)/flow/scan_chains.tcl
export POST_RESIZE_TCL         = $(SPC_ROOT)/flow/repair_place.tcl
export POST_DETAIL_PLACE_TCL   = $(SPC_ROOT)/flow/check_placed.tcl

# Clock tree. The sign-off constraints are read again behind the tree, from the path under SPC_SDC, since the
# flow no longer holds SDC_FILE by then.
export CTS_CLUSTER_SIZE       = 8
export PRE_CTS_TCL            = $(SPC_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SPC_ROOT)/flow/cts_repair.tcl
export SPC_SDC                = $(SPC_ROOT)/constraints/func.sdc
export HOLD_SLACK_MARGIN      = 0.1

# Setup repair behind the tree and after global routing keeps a margin for what routing and sign-off's slow
# corner RC take off a path: the routed ECO can only size cells, and the register-file read from the sequencer's
# step lost 0.36 ns from the tree's estimate to sign-off's timing at 0.12 ns board edges
export SETUP_SLACK_MARGIN     = 0.45

# Power recovery behind the tree slows a path only while it keeps this much setup slack on the estimate. Routing
# and sign-off's corner RC took up to 0.44 ns off a lane's multiply path after the tree.
export POWER_RECOVERY_MARGIN  = 0.55

# Clock leaf delays behind the tree, and the cell that delays clock pins. A delay buffer adds about 0.15 ns, so a
# tighter aim than 0.30 ns pushes leaves past the latest flop and the rounds climb (an aim of 0.15 ns took 2,301
# buffers and ended at a spread of 0.31 ns on the estimate).
export CLOCK_FLOP_SPREAD = 0.30
export CLOCK_SRAM_LEAD   = 0.15
export CLOCK_LEAF_BUFFER = sg13g2_buf_4

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Global and detailed routing
export FASTROUTE_TCL         = $(SPC_ROOT)/flow/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(SPC_ROOT)/flow/antennas.tcl

# Decap ahead of detailed routing, about ten times the capacitance that full load switches each cycle (see
# flow/README.rst)
export PRE_DETAIL_ROUTE_TCL = $(SPC_ROOT)/flow/decap.tcl
export DECAP_TARGET_PF      = 1200

# Routed ECO: the hold slack to keep
export ECO_HOLD_MARGIN   = 0.05

# The routed ECO times the design on sign-off's corner RC, the nominal extraction with its capacitance scaled by
# 1.12 at the slow corner and 0.88 at the fast one. The setup margin covers what remains between the two
# extractions, up to 0.118 ns over sign-off's worst 200 endpoints of release 2.0 (doc/timing_correlation.rst).
export ECO_SLOW_C_SCALE  = 1.12
export ECO_FAST_C_SCALE  = 0.88
export ECO_SETUP_MARGIN  = 0.12

# Setup repair in the routed ECO may spend up to 20% of cell area for 1% of the period. The core is at 60%
# utilisation and the last misses lie on a few paths, so area is cheap beside a missed clock.
export ECO_AREA_PER_PERIOD = 20

# Fill cells alone after routing, because decap cells placed then break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
