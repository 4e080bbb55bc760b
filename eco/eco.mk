# Release 1.1: the position-link delay as a functional ECO on release 1.0's routed database
#
# Release 1.0's RTL, constraints and layout stay as they are. The patches below are applied to a copy under
# build/eco1/src, which is synthesised by the release's own synthesis script; the ECO stage then adds the changed
# logic to 1.0's routed database and writes the sealed, filled GDS of release 1.1.

ECO_DIR      = build/eco1
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCHES  = eco/rtl.patch eco/constraints.patch eco/tests.patch
ECO_COPIED   = rtl tb constraints model tests design.json Makefile flow scripts tools eco signoff
ECO_BUILD    = $(SPC_ROOT)/$(ECO_DIR)/flow
ECO_RESULTS  = $(ECO_BUILD)/results/ihp-sg13g2/spc/base
ECO_LOGS     = $(ECO_BUILD)/logs/ihp-sg13g2/spc/base
ECO_SYNTH    = $(ECO_DIR)/synth
ECO_NETLIST  = $(ECO_SYNTH)/spc_chip.v
ECO_GDS      = $(ECO_BUILD)/spc_chip.gds
ECO_PATCH    = $(ECO_BUILD)/eco1_patch.tcl
ECO_LEFS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
               $(foreach name,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(name).lef)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SPC_ROOT)/flow/config.mk \
           WORK_HOME=$(ECO_BUILD) SPC_ROOT=$(SPC_ROOT) NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=$(LAYOUT_TOOL) \
           SPC_SDC=$(SPC_ROOT)/$(ECO_SRC)/constraints/func.sdc

.PHONY: eco1 eco1-src eco1-synth eco1-layout eco1-bench eco1-checks

eco1: $(ECO_GDS) $(ECO_BUILD)/route.png

# Copy the sources and apply the patches
eco1-src: $(ECO_SRC)/applied

STAMP_eco_src = $(ECO_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f 2>/dev/null)

$(ECO_SRC)/applied: $(ECO_DIR)/stamps/eco_src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do [ -s $$patch ] || continue; patch -d $(ECO_SRC) -p1 -s --forward < $$patch || exit 1; done
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --root $(ECO_SRC) --out $(ECO_DIR)/design.json
	touch $@

# Synthesise the patched RTL with the release's synthesis script. Only the RTL and constraint patches count, so
# that a change to the tests alone leaves the layout as it is.
eco1-synth: $(ECO_NETLIST)

STAMP_eco_synth = eco/rtl.patch eco/constraints.patch $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/synth.mk

$(ECO_NETLIST): $(ECO_DIR)/stamps/eco_synth.sum | $(ECO_SRC)/applied
	mkdir -p $(ECO_SYNTH)
	SYNTH_TOP=spc_chip SYNTH_SDC=$(ECO_SRC)/constraints/func.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_SCAN_MARGIN=$(SYNTH_SCAN_MARGIN) PLATFORM_DIR=$(SYNTH_PLATFORM_DIR) SYNTH_OUT_DIR=$(ECO_SYNTH) \
	  SYNTH_LANES=$(SYNTH_LANES) \
	  SYNTH_SOURCES="$$(python3 -c 'import json,sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(ECO_SRC))" \
	  $(SYNTH_TOOL) tools/synth.tcl > $(ECO_SYNTH)/synth.log 2>&1 || (tail -30 $(ECO_SYNTH)/synth.log; exit 1)
	grep -E "FLOW-040|SEQ-011|^cells|^area|worst slack" $(ECO_SYNTH)/synth.log

# Work out the patch: the cells of the new netlist that the routed database lacks, with their fan-in cones
$(ECO_PATCH): $(ECO_NETLIST) $(RESULTS)/6_final.def scripts/eco_patch.py
	mkdir -p $(dir $@)
	python3 scripts/eco_patch.py --netlist $(ECO_NETLIST) --def $(RESULTS)/6_final.def \
	  $(foreach lef,$(ECO_LEFS),--lef $(lef)) --out $@ > $(ECO_BUILD)/eco1_patch.log
	grep -v "rewire" $(ECO_BUILD)/eco1_patch.log

# Release 1.0's final DEF and database come with its GDS
$(RESULTS)/6_final.def $(RESULTS)/6_final.odb: $(RESULTS)/6_final.gds ;

# Run the ECO stage on a copy of release 1.0's routed database
eco1-layout: $(ECO_RESULTS)/5_route.odb

STAMP_eco1 = flow/eco1.tcl flow/config.mk

$(ECO_RESULTS)/5_route.odb: $(ECO_PATCH) $(RESULTS)/6_final.odb $(ECO_DIR)/stamps/eco1.sum
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_BUILD)/reports/ihp-sg13g2/spc/base
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco1_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco1_start.sdc
	cp $(ECO_NETLIST) $(ECO_RESULTS)/1_2_yosys.v
	cp $(ECO_SRC)/constraints/func.sdc $(ECO_RESULTS)/1_2_yosys.sdc
	$(ECO_ORFS) ECO_START_ODB=eco1_start.odb ECO_START_SDC=eco1_start.sdc ECO_PATCH=$(ECO_PATCH) \
	  run RUN_SCRIPT=$(SPC_ROOT)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_eco1 > /dev/null \
	  || { tail -30 $(ECO_LOGS)/5_eco1.log; exit 1; }
	grep -E "^ECO: (added|placed|removed [0-9]|[0-9]+ nets)|^worst slack" $(ECO_LOGS)/5_eco1.log

# Final reports, DEF and the flow's GDS, then the seal ring and fill as for release 1.0
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish do-gds

$(ECO_GDS): $(ECO_RESULTS)/6_final.gds flow/fill.py
	die=$$(sed -nE 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \).*/\1 \2/p' $(ECO_RESULTS)/6_final.def); \
	set -- $$die; \
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(ECO_RESULTS)/6_final.gds \
	  -rd width=$$(($$1 / 1000)) -rd height=$$(($$2 / 1000)) \
	  -rd output=$(ECO_BUILD)/spc_chip_sealed.gds \
	  > $(ECO_BUILD)/sealring.log 2>&1 || { tail -20 $(ECO_BUILD)/sealring.log; exit 1; }
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(ECO_BUILD)/spc_chip_topfill.gds -rd no_activ \
	  -rd no_metal $(ECO_BUILD)/spc_chip_sealed.gds \
	  > $(ECO_BUILD)/filler.log 2>&1 || { tail -20 $(ECO_BUILD)/filler.log; exit 1; }
	$(PYTHON_EXE) flow/fill.py --input $(ECO_BUILD)/spc_chip_topfill.gds --output $@.part \
	  --threads $(LAYOUT_THREADS) > $(ECO_BUILD)/fill.log 2>&1 || { tail -20 $(ECO_BUILD)/fill.log; exit 1; }
	grep -E "adds|lowest" $(ECO_BUILD)/fill.log
	mv $@.part $@
	@echo "GDS: wrote $@"

$(ECO_BUILD)/route.png: $(ECO_RESULTS)/6_final.gds flow/picture.tcl
	cd $(ECO_BUILD) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO_RESULTS)/6_final.def FLOW_PICTURE=$@ \
	  $(REPORT_ENV) FLOW_BUILD=$(ECO_BUILD) openroad -no_splash -exit $(SPC_ROOT)/flow/picture.tcl \
	  > $(ECO_BUILD)/route_picture.log 2>&1 || (tail -20 $(ECO_BUILD)/route_picture.log; exit 1)

# Testbench of the patched RTL
eco1-bench: $(ECO_SRC)/applied
	cd $(ECO_SRC) && bash tests/run_bench.sh

# Own checks of the ECO layout, run in the patched copy so that they take its RTL, testbench and design
# description, on the ECO's routed database. The board cases are those that the reset setting must meet, and the
# settings check times every setting over the load grid. The start utilisation is that of release 1.0's netlist,
# which sized the frozen floorplan.
ECO_CHECK_TARGETS = check-reset4 check-clock check-power check-board check-board-settings check-scan check-top-layer \
                    check-targets

eco1-checks: $(ECO_GDS)
	$(MAKE) --no-print-directory -C $(ECO_SRC) checks FLOW_BUILD=$(ECO_BUILD) \
	  CHECKS_DIR=$(SPC_ROOT)/$(ECO_DIR)/checks SYNTH_NETLIST=$(SPC_ROOT)/$(ECO_NETLIST) \
	  CHECK_TARGETS="$(ECO_CHECK_TARGETS)" BOARD_CASES="po_clk1_data7 po_clk7_data1 ph_edge3p0" \
	  START_NETLIST=$(SPC_ROOT)/$(SYNTH_NETLIST)

# Pad list and hand-off views of the ECO layout, from the patched copy's constraints. The pad list gives the
# table of PO_DELAY settings from the board check of eco1-checks.
.PHONY: eco1-pads eco1-views

eco1-pads: $(ECO_GDS)
	$(MAKE) --no-print-directory -C $(ECO_SRC) pads FLOW_BUILD=$(ECO_BUILD) PADS_DIR=../pads \
	  PADS_ROOT=$(SPC_ROOT) PADS_TIMING=$(ECO_DIR)/pads/ports \
	  PADS_EXTRA="--board-settings $(ECO_DIR)/checks/board_settings.txt"

eco1-views: $(ECO_GDS)
	$(MAKE) --no-print-directory -C $(ECO_SRC) views check-views FLOW_BUILD=$(ECO_BUILD) \
	  VIEWS_DIR=$(SPC_ROOT)/$(ECO_DIR)/views

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_final.gds ;

include tools/eco.mk
