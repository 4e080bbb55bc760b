# Synthesis with gatesyn

SYNTH_TOOL    ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCAN_MARGIN ?= 0.2
SYNTH_DIR     ?= build/flow/synth
SYNTH_NETLIST := $(SYNTH_DIR)/spc_chip.v
SYNTH_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/synth.mk
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=spc_chip SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc SYNTH_OUT_DIR=$(SYNTH_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SCAN_MARGIN=$(SYNTH_SCAN_MARGIN) PLATFORM_DIR=$(SYNTH_PLATFORM_DIR) \
	$(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^area|worst slack" $(SYNTH_DIR)/synth.log
