# Synthesis with gatesyn

SYNTH_TOOL    ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCAN_MARGIN ?= 0.2
SYNTH_LANES   ?=
SYNTH_DIR     ?= build/flow/synth
SYNTH_NETLIST := $(SYNTH_DIR)/spc_chip.v
SYNTH_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

SYNTH_ENV = SYNTH_TOP=spc_chip SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc CLK_PERIOD_NS=$(FLOW_CLK_PERIOD_NS) \
            SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SCAN_MARGIN=$(SYNTH_SCAN_MARGIN) PLATFORM_DIR=$(SYNTH_PLATFORM_DIR)

STAMP_synth = $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/synth.mk flow/period.mk

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sum
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_LANES=$(SYNTH_LANES) \
	$(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|SEQ-011|^cells|^area|worst slack" $(SYNTH_DIR)/synth.log

# Cell counts at each lane count: the flat build gives the chip's totals and flop clocks, and a build that keeps
# every module as a group of cells gives the units
UNIT_COUNT_DIR   ?= build/synth
UNIT_COUNT_LANES ?= 2 3 4

.PHONY: unit-counts

unit-counts: $(foreach lanes,$(UNIT_COUNT_LANES),$(UNIT_COUNT_DIR)/lanes$(lanes)/counts.txt)
	@for lanes in $(UNIT_COUNT_LANES); do echo "== LANES $$lanes"; cat $(UNIT_COUNT_DIR)/lanes$$lanes/counts.txt; done

$(UNIT_COUNT_DIR)/lanes%/counts.txt: $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/unit_counts.tcl \
                                     tools/synth.mk scripts/cell_count.py scripts/flop_clocks.py
	mkdir -p $(@D)/flat $(@D)/units
	@echo "unit counts: LANES $*, flat build"
	$(SYNTH_ENV) SYNTH_OUT_DIR=$(@D)/flat SYNTH_LANES=$* \
	$(SYNTH_TOOL) tools/synth.tcl > $(@D)/flat/synth.log 2>&1 || (tail -30 $(@D)/flat/synth.log; exit 1)
	@echo "unit counts: LANES $*, build with the modules kept"
	$(SYNTH_ENV) SYNTH_OUT_DIR=$(@D)/units SYNTH_LANES=$* \
	$(SYNTH_TOOL) tools/unit_counts.tcl > $(@D)/units/synth.log 2>&1 || (tail -30 $(@D)/units/synth.log; exit 1)
	grep -E "SEQ-011|FLOW-040" $(@D)/flat/synth.log > $@.part
	echo "-- flat netlist" >> $@.part && python3 scripts/cell_count.py $(@D)/flat/spc_chip.v >> $@.part
	echo "-- flop clocks" >> $@.part && python3 scripts/flop_clocks.py $(@D)/flat/spc_chip.v >> $@.part
	echo "-- modules kept" >> $@.part && python3 scripts/cell_count.py $(@D)/units/spc_chip.units.v >> $@.part
	mv $@.part $@
