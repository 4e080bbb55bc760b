# Release 1.2: the flow's decap in the final layout, as a fill ECO on release 1.1's routed database
#
# Release 1.1's routed database is the start, and releases 1.0 and 1.1 are built as they are. There is no RTL,
# constraint or test change, so release 1.2 has no patch of its own: its sources, netlist and constraints are
# release 1.1's (build/eco1/src). The stage takes out fill cells alone, places decap where release 1.0's detailed
# route had it and then where the grid's drop is largest, and writes the sealed, filled GDS.

ECO2_DIR      = build/eco2
ECO2_BUILD    = $(SPC_ROOT)/$(ECO2_DIR)/flow
ECO2_RESULTS  = $(ECO2_BUILD)/results/ihp-sg13g2/spc/base
ECO2_LOGS     = $(ECO2_BUILD)/logs/ihp-sg13g2/spc/base
ECO2_GDS      = $(ECO2_BUILD)/spc_chip.gds
ECO2_SITES    = $(ECO2_DIR)/sites
ECO2_LEFS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# Decap masters and their capacitance in pF at the typical corner (flow/decap.sp), largest first
DECAP_CELLS     ?= sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179
DECAP_TARGET_PF ?= $(shell sed -nE 's/^export DECAP_TARGET_PF *= *//p' flow/config.mk)

ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SPC_ROOT)/flow/config.mk \
            WORK_HOME=$(ECO2_BUILD) SPC_ROOT=$(SPC_ROOT) NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=$(LAYOUT_TOOL) \
            SPC_SDC=$(SPC_ROOT)/$(ECO_SRC)/constraints/func.sdc

.PHONY: eco2 eco2-sites eco2-layout eco2-checks eco2-pads eco2-views

eco2: $(ECO2_GDS) $(ECO2_BUILD)/route.png $(ECO2_DIR)/decap.png

# Each step is redone when the content of its committed inputs changes (flow/flow.mk)
STAMP_eco2_earlier = flow/decap_cells.tcl
STAMP_eco2_drop    = flow/grid_drop.tcl flow/supply_drop.tcl
STAMP_eco2_sites   = scripts/decap_sites.py
STAMP_eco2         = flow/eco2.tcl flow/config.mk
STAMP_eco2_gds     = flow/fill.py
STAMP_eco2_map     = scripts/decap_map.py
STAMP_eco2_picture = flow/picture.tcl
eco2_stamp = $(ECO2_DIR)/stamps/$(1).sum

# The decap masters, their capacitance and the target, rewritten only when they change
$(ECO2_DIR)/stamps/decap.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(DECAP_CELLS) target $(DECAP_TARGET_PF)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: decap cells or target changed"; fi

# The decap cells of release 1.0's detailed route (the last database that held the flow's decap), as they stood
$(ECO2_SITES)/earlier.txt: $(RESULTS)/5_2_drt.odb $(call eco2_stamp,eco2_earlier)
	mkdir -p $(dir $@)
	FLOW_ODB=$(RESULTS)/5_2_drt.odb CELL_MASTERS="sg13g2_decap_*" CELL_LIST=$@ \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit flow/decap_cells.tcl > $(ECO2_SITES)/earlier.log 2>&1 \
	  || { tail -20 $(ECO2_SITES)/earlier.log; exit 1; }
	grep "^Cells:" $(ECO2_SITES)/earlier.log

# The static drop of release 1.1's grid at every cell, fed at the supply pads
$(ECO2_SITES)/drop/VDD.csv $(ECO2_SITES)/drop/VSS.csv &: $(ECO_RESULTS)/6_final.odb $(call eco2_stamp,eco2_drop)
	mkdir -p $(ECO2_SITES)/drop
	FLOW_ODB=$(ECO_RESULTS)/6_final.odb FLOW_SDC=$(ECO_RESULTS)/6_final.sdc \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 DROP_DIR=$(ECO2_SITES)/drop SPC_ROOT=$(SPC_ROOT) \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit flow/grid_drop.tcl > $(ECO2_SITES)/drop.log 2>&1 \
	  || { tail -20 $(ECO2_SITES)/drop.log; exit 1; }
	grep -E "^Drop:|Worstcase IR drop" $(ECO2_SITES)/drop.log

# The sites: release 1.0's decap sites that still hold fill alone and clear the routed Metal1, then further runs
# of fill on the largest drop
eco2-sites: $(ECO2_SITES)/sites.tcl

$(ECO2_SITES)/sites.tcl: $(ECO_RESULTS)/6_final.def $(ECO2_SITES)/earlier.txt $(ECO2_SITES)/drop/VDD.csv \
    $(ECO2_SITES)/drop/VSS.csv $(call eco2_stamp,eco2_sites) $(ECO2_DIR)/stamps/decap.txt
	python3 scripts/decap_sites.py --def $(ECO_RESULTS)/6_final.def $(foreach lef,$(ECO2_LEFS),--lef $(lef)) \
	  --earlier $(ECO2_SITES)/earlier.txt --drop $(ECO2_SITES)/drop/VDD.csv:1.2 --drop $(ECO2_SITES)/drop/VSS.csv:0.0 \
	  $(foreach pair,$(shell printf '%s:%s\n' $(DECAP_CELLS)),--cell $(pair)) --target-pf $(DECAP_TARGET_PF) \
	  --tcl $@.part --cells $(ECO2_SITES)/decap_cells.txt --report $(ECO2_SITES)/sites.txt
	mv $@.part $@

# Run the ECO stage on a copy of release 1.1's routed database
eco2-layout: $(ECO2_RESULTS)/5_route.odb

$(ECO2_RESULTS)/5_route.odb: $(ECO2_SITES)/sites.tcl $(ECO_RESULTS)/6_final.odb $(call eco2_stamp,eco2)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_BUILD)/reports/ihp-sg13g2/spc/base
	cp $(ECO_RESULTS)/6_final.odb $(ECO2_RESULTS)/eco2_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/eco2_start.sdc
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO2_RESULTS)/1_2_yosys.v
	cp $(ECO_RESULTS)/1_2_yosys.sdc $(ECO2_RESULTS)/1_2_yosys.sdc
	$(ECO2_ORFS) ECO_START_ODB=eco2_start.odb ECO_START_SDC=eco2_start.sdc ECO2_SITES=$(SPC_ROOT)/$(ECO2_SITES)/sites.tcl \
	  ECO2_DECAP_CELLS="$(DECAP_CELLS)" run RUN_SCRIPT=$(SPC_ROOT)/flow/eco2.tcl RUN_LOG_NAME_STEM=5_eco2 \
	  > /dev/null || { tail -30 $(ECO2_LOGS)/5_eco2.log; exit 1; }
	grep -E "^ECO: |^worst slack" $(ECO2_LOGS)/5_eco2.log

# Final reports, DEF and the flow's GDS, then the seal ring and fill as for releases 1.0 and 1.1
$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/5_route.odb
	$(ECO2_ORFS) do-finish do-gds

$(ECO2_GDS): $(ECO2_RESULTS)/6_final.gds $(call eco2_stamp,eco2_gds)
	die=$$(sed -nE 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \).*/\1 \2/p' $(ECO2_RESULTS)/6_final.def); \
	set -- $$die; \
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(ECO2_RESULTS)/6_final.gds \
	  -rd width=$$(($$1 / 1000)) -rd height=$$(($$2 / 1000)) \
	  -rd output=$(ECO2_BUILD)/spc_chip_sealed.gds \
	  > $(ECO2_BUILD)/sealring.log 2>&1 || { tail -20 $(ECO2_BUILD)/sealring.log; exit 1; }
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(ECO2_BUILD)/spc_chip_topfill.gds -rd no_activ \
	  -rd no_metal $(ECO2_BUILD)/spc_chip_sealed.gds \
	  > $(ECO2_BUILD)/filler.log 2>&1 || { tail -20 $(ECO2_BUILD)/filler.log; exit 1; }
	$(PYTHON_EXE) flow/fill.py --input $(ECO2_BUILD)/spc_chip_topfill.gds --output $@.part \
	  --threads $(LAYOUT_THREADS) > $(ECO2_BUILD)/fill.log 2>&1 || { tail -20 $(ECO2_BUILD)/fill.log; exit 1; }
	grep -E "adds|lowest" $(ECO2_BUILD)/fill.log
	mv $@.part $@
	@echo "GDS: wrote $@"

$(ECO2_BUILD)/route.png: $(ECO2_RESULTS)/6_final.gds $(call eco2_stamp,eco2_picture)
	cd $(ECO2_BUILD) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO2_RESULTS)/6_final.def FLOW_PICTURE=$@ \
	  $(REPORT_ENV) FLOW_BUILD=$(ECO2_BUILD) openroad -no_splash -exit $(SPC_ROOT)/flow/picture.tcl \
	  > $(ECO2_BUILD)/route_picture.log 2>&1 || (tail -20 $(ECO2_BUILD)/route_picture.log; exit 1)

# Picture of the core with the decap drawn over the other cells and the memories
$(ECO2_DIR)/decap.png: $(ECO2_RESULTS)/6_final.gds $(call eco2_stamp,eco2_map)
	python3 scripts/decap_map.py --def $(ECO2_RESULTS)/6_final.def \
	  $(foreach lef,$(sort $(ECO2_LEFS) $(ECO_LEFS)) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef,--lef $(lef)) \
	  --out $@

$(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.def: $(ECO2_RESULTS)/6_final.gds ;

# Own checks of the decap layout, run in release 1.1's patched copy as for release 1.1, on release 1.2's routed
# database, and the count of its decap against the flow's target
ECO2_CHECK_TARGETS = $(ECO_CHECK_TARGETS) check-decap

eco2-checks: $(ECO2_GDS)
	$(MAKE) --no-print-directory -C $(ECO_SRC) checks FLOW_BUILD=$(ECO2_BUILD) \
	  CHECKS_DIR=$(SPC_ROOT)/$(ECO2_DIR)/checks SYNTH_NETLIST=$(SPC_ROOT)/$(ECO_NETLIST) \
	  CHECK_TARGETS="$(ECO2_CHECK_TARGETS)" BOARD_CASES="po_clk1_data7 po_clk7_data1 ph_edge3p0" \
	  START_NETLIST=$(SPC_ROOT)/$(SYNTH_NETLIST)

# Pad list and hand-off views of the decap layout
eco2-pads: $(ECO2_GDS)
	$(MAKE) --no-print-directory -C $(ECO_SRC) pads FLOW_BUILD=$(ECO2_BUILD) PADS_DIR=../../eco2/pads \
	  PADS_ROOT=$(SPC_ROOT) PADS_TIMING=$(ECO2_DIR)/pads/ports \
	  PADS_EXTRA="--board-settings $(ECO2_DIR)/checks/board_settings.txt"

eco2-views: $(ECO2_GDS)
	$(MAKE) --no-print-directory -C $(ECO_SRC) views check-views FLOW_BUILD=$(ECO2_BUILD) \
	  VIEWS_DIR=$(SPC_ROOT)/$(ECO2_DIR)/views

include tools/eco2.mk

# The decap of the stage's layout, counted by master, against the flow's target. Run by eco2-checks in the patched
# copy, where CHECKS_DIR holds the stage's DEF.

.PHONY: check-decap
check-decap: $(CHECKS_DIR)/stage/stage.def scripts/check_decap.py
	python3 scripts/check_decap.py $(CHECKS_DIR)/stage/stage.def --cells "$(DECAP_CELLS)" --target-pf $(DECAP_TARGET_PF)

# Estimate of the supply droop over one full-load cycle without and with the decap, on the decap layout's netlist
# and wires and the full-load power of eco2-checks (scripts/droop_estimate.py says what it leaves out)
ECO2_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
            $(foreach name,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)
ECO2_PERIOD_NS := $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"][0])')

.PHONY: eco2-droop
eco2-droop: $(ECO2_DIR)/droop.txt

$(ECO2_DIR)/droop.txt: $(ECO2_RESULTS)/6_final.def $(ECO2_DIR)/checks/power_full.txt scripts/droop_estimate.py \
    scripts/check_decap.py
	pf=$$(python3 scripts/check_decap.py $(ECO2_RESULTS)/6_final.def --cells "$(DECAP_CELLS)" --target-pf 0 \
	  | sed -nE 's/^decap: passed, [0-9]+ decap cells, ([0-9.]+) pF.*/\1/p'); [ -n "$$pf" ] || exit 1; \
	python3 scripts/droop_estimate.py $(foreach lib,$(ECO2_LIBS),--liberty $(lib)) \
	  --netlist $(ECO2_RESULTS)/6_final.v --spef $(ECO2_RESULTS)/6_final.spef \
	  --power $(ECO2_DIR)/checks/power_full.txt --decap-pf 0 --decap-pf $$pf --period-ns $(ECO2_PERIOD_NS) > $@.part
	mv $@.part $@
	cat $@
