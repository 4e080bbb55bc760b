# Layout flow through placement

SPC_ROOT   := $(abspath .)
FLOW_BUILD ?= $(SPC_ROOT)/build/flow
RESULTS    := $(FLOW_BUILD)/results/ihp-sg13g2/spc/base
REPORTS    := $(FLOW_BUILD)/reports/ihp-sg13g2/spc/base

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(wildcard rtl/*.sv)
endif

include tools/synth.mk
include tools/layout.mk
include tools/equivalence.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SPC_ROOT)/flow/config.mk \
       WORK_HOME=$(FLOW_BUILD) SPC_ROOT=$(SPC_ROOT) NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=$(LAYOUT_TOOL)
FLOORPLAN_SCRIPTS = flow/config.mk flow/outline.tcl flow/pads.tcl flow/scan_swap.tcl flow/macros.tcl flow/rows.tcl \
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
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(ORFS) do-floorplan
	cp constraints/func.sdc $(RESULTS)/2_floorplan.sdc

place: $(FLOW_BUILD)/place.png

REPORT_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_RESULTS=$(RESULTS) FLOW_REPORTS=$(REPORTS) SPC_ROOT=$(SPC_ROOT) \
             PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 TRUNK_BUFFER=sg13g2_buf_16 TRUNK_STEP=400

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/repair_place.tcl flow/check_placed.tcl
	$(ORFS) do-place

$(FLOW_BUILD)/place.def: $(RESULTS)/3_place.odb flow/place_report.tcl flow/trunk_estimate.tcl constraints/func.sdc \
                         constraints/shift.sdc scripts/check_floorplan.py
	for mode in func shift; do \
	  FLOW_MODE=$$mode $(REPORT_ENV) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit $(SPC_ROOT)/flow/place_report.tcl \
	    > $(FLOW_BUILD)/place_report_$$mode.log 2>&1 || { tail -40 $(FLOW_BUILD)/place_report_$$mode.log; exit 1; }; \
	  grep -E "^(Setup|Check|Constraints|Trunk|Wrote)" $(FLOW_BUILD)/place_report_$$mode.log; \
	done
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/place.def --config flow/config.mk --netlist $(SYNTH_NETLIST)

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.def flow/picture.tcl
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_BUILD)/place.def FLOW_PICTURE=$@ $(REPORT_ENV) \
	  openroad -no_splash -exit $(SPC_ROOT)/flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/picture.log; exit 1)

# Global route of the placed design, to judge congestion
global-route: $(FLOW_BUILD)/place.def flow/global_route.tcl
	FLOW_MODE=func $(REPORT_ENV) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit $(SPC_ROOT)/flow/global_route.tcl \
	  > $(FLOW_BUILD)/global_route.log 2>&1 || { tail -40 $(FLOW_BUILD)/global_route.log; exit 1; }
	grep -E "GRT-0018|Total  |^Setup" $(FLOW_BUILD)/global_route.log
