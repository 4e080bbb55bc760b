# Layout flow

SPC_ROOT   := $(abspath .)
FLOW_BUILD ?= $(SPC_ROOT)/build/flow
RESULTS    := $(FLOW_BUILD)/results/ihp-sg13g2/spc/base
REPORTS    := $(FLOW_BUILD)/reports/ihp-sg13g2/spc/base

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(wildcard rtl/*.sv)
endif

# Content stamps. A stage is redone when the content of its committed inputs changes, never for their dates
# alone, so that a fresh checkout over a kept build folder redoes nothing. A stamp holds the checksums of the
# inputs listed in STAMP_<name> and is rewritten only when one of them changes. Each make writes its own
# temporary file and renames it into place, so that two makes that check one stamp at once (the placed proof and
# its mutant do) cannot remove each other's file.
STAMP_DIR := $(FLOW_BUILD)/stamps
stamp = $(STAMP_DIR)/$(1).sum

%.sum: FORCE
	$(if $(STAMP_$(notdir $*)),,$(error no inputs listed for the stamp $@))
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(sort $(STAMP_$(notdir $*))) > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "stamp: inputs of $(notdir $*) changed"; fi

.PHONY: FORCE
FORCE:

# The layout's clk period, which its reports time too
FLOW_CLK_PERIOD_NS := $(shell sed -n 's/^export CLK_PERIOD_NS *= *//p' flow/period.mk)

include tools/synth.mk
include tools/layout.mk
include tools/equivalence.mk
include tools/checks.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SPC_ROOT)/flow/config.mk \
       WORK_HOME=$(FLOW_BUILD) SPC_ROOT=$(SPC_ROOT) NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=$(LAYOUT_TOOL) \
       CTS_ARGS="$(LAYOUT_CTS_ARGS)"
FLOORPLAN_SCRIPTS = flow/config.mk flow/period.mk flow/outline.tcl flow/pads.tcl flow/scan_swap.tcl flow/macros.tcl flow/rows.tcl \
                    flow/pdn.tcl flow/check_supplies.tcl

.PHONY: synth floorplan place global-route

synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb

# The scan swap replaces the flops, which drops the exceptions that name them from the SDC the floorplan step
# writes. Placement reads the committed constraints again instead.
STAMP_floorplan = $(FLOORPLAN_SCRIPTS) tools/layout.mk

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(call stamp,floorplan)
	$(ORFS) do-floorplan
	cp constraints/func.sdc $(RESULTS)/2_floorplan.sdc

place: $(FLOW_BUILD)/place.png

REPORT_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_RESULTS=$(RESULTS) FLOW_REPORTS=$(REPORTS) SPC_ROOT=$(SPC_ROOT) \
             CLK_PERIOD_NS=$(FLOW_CLK_PERIOD_NS) \
             PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 TRUNK_BUFFER=sg13g2_buf_16 TRUNK_STEP=400

STAMP_place = flow/sync_pairs.tcl flow/scan_chains.tcl flow/repair_place.tcl flow/check_placed.tcl

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(call stamp,place)
	$(ORFS) do-place

STAMP_place_report = flow/place_report.tcl flow/worst_paths.tcl flow/trunk_estimate.tcl constraints/func.sdc constraints/shift.sdc \
                     scripts/check_floorplan.py scripts/worst_paths.py

$(FLOW_BUILD)/place.def: $(RESULTS)/3_place.odb $(call stamp,place_report)
	for mode in func shift; do \
	  FLOW_MODE=$$mode $(REPORT_ENV) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit $(SPC_ROOT)/flow/place_report.tcl \
	    > $(FLOW_BUILD)/place_report_$$mode.log 2>&1 || { tail -40 $(FLOW_BUILD)/place_report_$$mode.log; exit 1; }; \
	  grep -E "^(Setup|Check|Constraints|Trunk|Wrote)" $(FLOW_BUILD)/place_report_$$mode.log; \
	done
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/place.def --config flow/config.mk --netlist $(SYNTH_NETLIST)
	python3 scripts/worst_paths.py $(REPORTS)/place_worst.txt

STAMP_picture = flow/picture.tcl

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.def $(call stamp,picture)
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_BUILD)/place.def FLOW_PICTURE=$@ $(REPORT_ENV) \
	  openroad -no_splash -exit $(SPC_ROOT)/flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/picture.log; exit 1)

# Global route of the placed design, to judge congestion
global-route: $(FLOW_BUILD)/place.def flow/global_route.tcl
	FLOW_MODE=func $(REPORT_ENV) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit $(SPC_ROOT)/flow/global_route.tcl \
	  > $(FLOW_BUILD)/global_route.log 2>&1 || { tail -40 $(FLOW_BUILD)/global_route.log; exit 1; }
	grep -E "GRT-0018|Total  |^Setup" $(FLOW_BUILD)/global_route.log

# Clock tree, with timing repaired behind it
.PHONY: cts grt route eco fill final gds

cts: $(RESULTS)/4_cts.odb

STAMP_cts = flow/pre_cts.tcl flow/clock_root.tcl flow/po_launch.tcl flow/cts_repair.tcl flow/clock_leaves.tcl \
            flow/clock_arrivals.tcl flow/worst_paths.tcl flow/config.mk tools/layout.mk

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call stamp,cts)
	$(ORFS) do-cts

# Global route, judged by its overflow and slack before detailed routing
grt: $(RESULTS)/5_1_grt.odb

STAMP_grt = flow/route_layers.tcl flow/antennas.tcl

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call stamp,grt)
	$(ORFS) do-5_1_grt
	grep -E "GRT-0018|Total  |Final congestion" $(FLOW_BUILD)/logs/ihp-sg13g2/spc/base/5_1_grt.log | tail -4

# Detailed route, then fill cells
route: $(RESULTS)/5_2_drt.odb

STAMP_route = flow/decap.tcl

$(RESULTS)/5_2_drt.odb: $(RESULTS)/5_1_grt.odb $(call stamp,route)
	$(ORFS) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

# Release 3.3 is release 3.0's layout with two functional ECOs, the held-frame fix and the load stop, and the core
# ring's ECO. Release 3.0 is rebuilt from its commit by its own scripts under build/base, which needs the
# checkout's history, and the ECOs edit its routed database. The synthesised netlist of this RTL stays the reference of sign-off's
# equivalence check.
RELEASE_BASE := 62d60b1
BASE_DIR     := $(SPC_ROOT)/build/base
BASE_RESULTS := $(BASE_DIR)/build/flow/results/ihp-sg13g2/spc/base

$(BASE_DIR)/Makefile:
	rm -rf $(BASE_DIR)
	mkdir -p $(BASE_DIR)
	git -C $(SPC_ROOT) archive $(RELEASE_BASE) | tar -x -C $(BASE_DIR)

# Sign-off's frozen check compares the final layout with release 3.0's final DEF
$(BASE_RESULTS)/5_2_route.odb $(BASE_RESULTS)/6_final.def &: $(BASE_DIR)/Makefile
	MAKEFLAGS= $(MAKE) --no-print-directory -C $(BASE_DIR) final > $(BASE_DIR)/layout.log 2>&1 \
	  || { tail -20 $(BASE_DIR)/layout.log; exit 1; }
	grep -E "^ECO|^worst slack" $(BASE_DIR)/build/flow/logs/ihp-sg13g2/spc/base/5_2_eco.log

# Held-frame ECO: the held-frame flag's next state ANDed with solve_en, placed and routed on release 3.0's routed
# database (release 3.1)
STAMP_held_frame = flow/held_frame_eco.tcl tools/eco_routing.tcl

$(RESULTS)/5_2_held_frame.odb: $(BASE_RESULTS)/5_2_route.odb $(BASE_RESULTS)/6_final.def $(SYNTH_NETLIST) \
    $(call stamp,held_frame)
	mkdir -p $(RESULTS) $(FLOW_BUILD)/logs/ihp-sg13g2/spc/base $(REPORTS)
	cp $(BASE_RESULTS)/5_2_route.odb $(RESULTS)/held_frame_start.odb
	cp $(BASE_RESULTS)/5_1_grt.sdc $(RESULTS)/5_1_grt.sdc
	cp $(BASE_RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.v
	$(ORFS) run RUN_SCRIPT=$(SPC_ROOT)/flow/held_frame_eco.tcl RUN_LOG_NAME_STEM=5_2_held_frame > /dev/null
	grep -E "^Held frame|^worst slack" $(FLOW_BUILD)/logs/ihp-sg13g2/spc/base/5_2_held_frame.log

# Load-stop ECO: the sequencer's step register cleared to idle by a frame accepted while solve_en is low during a
# load, on release 3.1's routed database, as the ECO of a full layout run (flow/eco.tcl) would otherwise write it
eco: $(RESULTS)/5_2_route.odb

STAMP_load_stop = flow/load_stop_eco.tcl tools/eco_routing.tcl

$(RESULTS)/5_2_load_stop.odb: $(RESULTS)/5_2_held_frame.odb $(call stamp,load_stop)
	cp $(RESULTS)/5_2_held_frame.odb $(RESULTS)/load_stop_start.odb
	$(ORFS) run RUN_SCRIPT=$(SPC_ROOT)/flow/load_stop_eco.tcl RUN_LOG_NAME_STEM=5_2_load_stop > /dev/null
	grep -E "^Load stop|^worst slack" $(FLOW_BUILD)/logs/ihp-sg13g2/spc/base/5_2_load_stop.log

# Core ring ECO: the outer ring's TopMetal2 sides moved out to CORE_RING_TM2_SPACING from the inner ring's, which
# release 3.0's layout has at 3.0 um; supply shapes only
STAMP_ring = flow/ring_eco.tcl flow/config.mk

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_2_load_stop.odb $(call stamp,ring)
	cp $(RESULTS)/5_2_load_stop.odb $(RESULTS)/ring_start.odb
	$(ORFS) run RUN_SCRIPT=$(SPC_ROOT)/flow/ring_eco.tcl RUN_LOG_NAME_STEM=5_2_ring > /dev/null
	grep -E "^Core ring" $(FLOW_BUILD)/logs/ihp-sg13g2/spc/base/5_2_ring.log

# The final layout's TopMetal1 and TopMetal2 supply shapes against those that flow/pdn.tcl draws on release 3.0's
# floorplan (before its grid): the ECO must leave the grid as the grid script now builds it
.PHONY: ring-check
RING_CHECK_DIR = $(FLOW_BUILD)/ring_check
ring-check: $(RESULTS)/6_final.gds flow/pdn_reference.tcl flow/pdn.tcl scripts/compare_supply_shapes.py
	rm -rf $(RING_CHECK_DIR)
	mkdir -p $(RING_CHECK_DIR)
	cd $(RING_CHECK_DIR) && SPC_ROOT=$(SPC_ROOT) PDN_REFERENCE_START=$(BASE_RESULTS)/2_3_floorplan_tapcell.odb \
	  PDN_REFERENCE_DEF=$(RING_CHECK_DIR)/pdn_reference.def \
	  CORE_RING_WIDTH=$$(sed -n 's/^export CORE_RING_WIDTH *= *//p' $(SPC_ROOT)/flow/config.mk) \
	  CORE_RING_TM2_SPACING=$$(sed -n 's/^export CORE_RING_TM2_SPACING *= *//p' $(SPC_ROOT)/flow/config.mk) \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit $(SPC_ROOT)/flow/pdn_reference.tcl > pdn_reference.log 2>&1 \
	  || { tail -20 $(RING_CHECK_DIR)/pdn_reference.log; exit 1; }
	python3 scripts/compare_supply_shapes.py $(RING_CHECK_DIR)/pdn_reference.def $(RESULTS)/6_final.def \
	  --nets VDD VSS --layers TopMetal1 TopMetal2 > $(RING_CHECK_DIR)/compare.txt; \
	  status=$$?; head -3 $(RING_CHECK_DIR)/compare.txt; exit $$status

# Rule TM2.bR (TopMetal2 space beside wide lines) on the chip GDS, whose form in the kit's deck, as sign-off's DRC
# runs it, finds no marker on two 10 um lines 3 um apart. The GDS is not a prerequisite, so that the check never
# starts the flow; without it the check fails.
.PHONY: check-tm2-space
check-tm2-space: scripts/check_tm2_space.py
	mkdir -p $(FLOW_BUILD)
	$(PYTHON_EXE) scripts/check_tm2_space.py $(CHIP_GDS) --top spc_chip --threads $(LAYOUT_THREADS) \
	  --out $(FLOW_BUILD)/tm2_space.txt

fill: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Final reports, DEF and the flow's GDS of cells, memories, pads and wires
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# Chip GDS: the kit's seal ring around the die and its TopMetal fill, then the project's own Activ, GatPoly and
# Metal1 to Metal5 fill. The kit's Activ and poly step does not finish on a die of this size, and its metal step
# leaves the core windows under 25%.
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_DRC     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
PYTHON_EXE ?= python3
CHIP_GDS    = $(FLOW_BUILD)/spc_chip.gds

gds: $(CHIP_GDS) $(FLOW_BUILD)/route.png

STAMP_chip_gds = flow/fill.py

$(CHIP_GDS): $(RESULTS)/6_final.gds $(call stamp,chip_gds)
	die=$$(sed -nE 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \).*/\1 \2/p' $(RESULTS)/6_final.def); \
	set -- $$die; \
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(RESULTS)/6_final.gds \
	  -rd width=$$(($$1 / 1000)) -rd height=$$(($$2 / 1000)) \
	  -rd output=$(FLOW_BUILD)/spc_chip_sealed.gds \
	  > $(FLOW_BUILD)/sealring.log 2>&1 || { tail -20 $(FLOW_BUILD)/sealring.log; exit 1; }
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(FLOW_BUILD)/spc_chip_topfill.gds -rd no_activ \
	  -rd no_metal $(FLOW_BUILD)/spc_chip_sealed.gds \
	  > $(FLOW_BUILD)/filler.log 2>&1 || { tail -20 $(FLOW_BUILD)/filler.log; exit 1; }
	$(PYTHON_EXE) flow/fill.py --input $(FLOW_BUILD)/spc_chip_topfill.gds --output $@.part \
	  --threads $(LAYOUT_THREADS) > $(FLOW_BUILD)/fill.log 2>&1 || { tail -20 $(FLOW_BUILD)/fill.log; exit 1; }
	grep -E "adds|lowest" $(FLOW_BUILD)/fill.log
	mv $@.part $@
	@echo "GDS: wrote $@"

# Density rules of the kit's deck on the chip GDS, about a quarter of an hour
.PHONY: density

density: $(CHIP_GDS)
	rm -rf $(FLOW_BUILD)/density
	$(PYTHON_EXE) $(KIT_DRC)/run_drc.py --path=$(CHIP_GDS) --topcell=spc_chip --density_only \
	  --density_thr=$(LAYOUT_THREADS) --run_dir=$(FLOW_BUILD)/density > $(FLOW_BUILD)/density.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/density.log; exit 1; }
	grep -E "Density %" $(FLOW_BUILD)/density.log

$(FLOW_BUILD)/route.png: $(RESULTS)/6_final.gds $(call stamp,picture)
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(RESULTS)/6_final.def FLOW_PICTURE=$@ $(REPORT_ENV) \
	  openroad -no_splash -exit $(SPC_ROOT)/flow/picture.tcl > $(FLOW_BUILD)/route_picture.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/route_picture.log; exit 1)

# Sign-off reads the chip GDS, so the top-level target builds it first
signoff: gds

# Hand-off views of the routed chip
include tools/views.mk
include tools/pads.mk
