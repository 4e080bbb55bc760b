# Equivalence checking with eqcheck

EQ_TOOL      ?= eqcheck
EQ_REF_TOOL  ?= gatesyn
EQ_THREADS   ?= 4
EQ_BUDGET    ?= 300
EQ_DIR       ?= build/eq
EQ_CLOCKS    ?= clk ph_clk spi_sclk
EQ_CONSTANTS ?= scan_en=0
EQ_BOX_CELLS ?= sg13g2_IOPad* RM_IHPSG13_*

EQ_KIT_LIB  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
EQ_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EQ_LIBS     = $(EQ_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(EQ_KIT_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
              $(EQ_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
              $(EQ_SRAM_LIB)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

EQ_REFERENCE = $(EQ_DIR)/reference/spc_chip.v
EQ_PLACED    = $(EQ_DIR)/netlist/spc_chip.v
EQ_PLACED_FUNC = $(EQ_DIR)/netlist/spc_chip_func.v
EQ_SCRIPT    = tools/equivalence.py
EQ_RUN       = python3 $(EQ_SCRIPT) --checker $(EQ_TOOL) --threads $(EQ_THREADS) --budget $(EQ_BUDGET) \
               $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach clock,$(EQ_CLOCKS),--clock $(clock)) \
               $(foreach constant,$(EQ_CONSTANTS),--constant $(constant)) \
               $(foreach cell,$(EQ_BOX_CELLS),--box-cells '$(cell)')

.PHONY: equivalence equivalence-synth equivalence-place

equivalence: equivalence-synth equivalence-place
	@cat $(EQ_DIR)/synth/passed $(EQ_DIR)/place/passed

equivalence-synth: $(EQ_DIR)/synth/passed

equivalence-place: $(EQ_DIR)/place/passed

# Write the reference from the RTL. The corner cells are only in the dummy pad library, which the checker
# cannot take beside the timing one, and they carry no pins.
$(EQ_REFERENCE): $(RTL_FILES) design.json tools/equivalence.mk
	mkdir -p $(dir $@)
	$(EQ_REF_TOOL) ref --top spc_chip --all-boxes --threads $(EQ_THREADS) \
	  $(foreach lib,$(EQ_LIBS) $(EQ_KIT_LIB)/sg13g2_io_dummy.lib,--lib $(lib)) \
	  --findings $(dir $@)findings.txt -o $@ $(RTL_FILES) > $(dir $@)reference.log 2>&1 \
	  || { tail -20 $(dir $@)reference.log; exit 1; }
	@echo "equivalence: reference $@ written, findings: $$(cut -d' ' -f1 $(dir $@)findings.txt | sort | uniq -c | tr -s ' \n' ' ')"

# Write the placed netlist, and its functional copy with scan enable held low
$(EQ_PLACED) $(EQ_PLACED_FUNC) &: $(RESULTS)/3_place.odb flow/placed_netlist.tcl
	mkdir -p $(sort $(dir $(EQ_PLACED) $(EQ_PLACED_FUNC)))
	FLOW_ODB=$(RESULTS)/3_place.odb FLOW_NETLIST=$(abspath $(EQ_PLACED)) FLOW_NETLIST_FUNC=$(abspath $(EQ_PLACED_FUNC)) \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit flow/placed_netlist.tcl > $(dir $@)netlist.log 2>&1 \
	  || { tail -20 $(dir $@)netlist.log; exit 1; }
	@grep "^Netlist:" $(dir $@)netlist.log

# Prove each netlist. A pass leaves its last line in the stamp, which a failure never writes.
$(EQ_DIR)/synth/passed: $(EQ_REFERENCE) $(SYNTH_NETLIST) $(EQ_SCRIPT) tools/equivalence.mk
	$(EQ_RUN) --name synth --reference $(EQ_REFERENCE) --netlist $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages \
	  --work $(EQ_DIR)/synth --passed $@

$(EQ_DIR)/place/passed: $(EQ_REFERENCE) $(EQ_PLACED_FUNC) $(EQ_SCRIPT) tools/equivalence.mk
	$(EQ_RUN) --name place --reference $(EQ_REFERENCE) --netlist $(EQ_PLACED_FUNC) --stages $(SYNTH_DIR)/stages \
	  --work $(EQ_DIR)/place --passed $@
