# Equivalence checking with eqcheck

EQ_TOOL         ?= eqcheck
EQ_REF_TOOL     ?= gatesyn
EQ_THREADS      ?= 4
EQ_BUDGET       ?= 600
EQ_MUTANT_BUDGET ?= 900
EQ_DIR          ?= build/eq
EQ_CLOCKS       ?= clk ph_clk spi_sclk
EQ_HOLD         ?= scan_en=0
EQ_HOLD_PLACE   ?= scan_en=0 test_mode=0
EQ_SCAN_OUTPUTS ?= scan_out
EQ_BOX_CELLS    ?= sg13g2_IOPad* RM_IHPSG13_*

EQ_KIT_LIB  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
EQ_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EQ_LIBS     = $(EQ_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(EQ_KIT_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
              $(EQ_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
              $(EQ_SRAM_LIB)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

EQ_REFERENCE        = $(EQ_DIR)/reference/spc_chip.v
EQ_REFERENCE_NOSCAN = $(EQ_DIR)/reference/spc_chip_noscan.v
EQ_PLACED           = $(EQ_DIR)/netlist/spc_chip.v
EQ_PLACED_FUNC      = $(EQ_DIR)/netlist/spc_chip_func.v
EQ_MUTANT           = $(EQ_DIR)/mutant/spc_chip_func.v
EQ_SCRIPT           = tools/equivalence.py
EQ_RUN       = python3 $(EQ_SCRIPT) --checker $(EQ_TOOL) --threads $(EQ_THREADS) \
               $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach clock,$(EQ_CLOCKS),--clock $(clock)) \
               $(foreach cell,$(EQ_BOX_CELLS),--box-cells '$(cell)')
# The placed netlist carries the scan chains and the clock gates' test enables, so its proofs hold scan_en and
# test_mode low and compare against the reference without the scan outputs, as sign-off does
EQ_RUN_PLACE = $(EQ_RUN) $(foreach hold,$(EQ_HOLD_PLACE),--hold $(hold)) --reference $(EQ_REFERENCE_NOSCAN) \
               --hints $(SYNTH_DIR)/hints

.PHONY: equivalence equivalence-synth equivalence-place equivalence-mutant equivalence-inputs equivalence-census

equivalence: equivalence-synth equivalence-place
	@cat $(EQ_DIR)/synth/passed $(EQ_DIR)/place/passed

equivalence-synth: $(EQ_DIR)/synth/passed

equivalence-place: $(EQ_DIR)/place/passed

equivalence-mutant: $(EQ_DIR)/mutant/caught

# Everything that the placed proofs read, so that they can run side by side
equivalence-inputs: $(EQ_REFERENCE_NOSCAN) $(EQ_PLACED_FUNC) $(EQ_MUTANT) $(EQ_DIR)/eq_proof.sum

# Write the references from the RTL, the second without the scan outputs for the netlists that carry the chains.
# The corner cells are only in the dummy pad library, which the checker cannot take beside the timing one, and
# they carry no pins.
EQ_REF_CMD = $(EQ_REF_TOOL) ref --top spc_chip --all-boxes --threads $(EQ_THREADS) \
             $(foreach lib,$(EQ_LIBS) $(EQ_KIT_LIB)/sg13g2_io_dummy.lib,--lib $(lib))

STAMP_eq_reference = $(RTL_FILES) design.json tools/equivalence.mk
STAMP_eq_netlist   = flow/placed_netlist.tcl
STAMP_eq_proof     = tools/equivalence.py tools/equivalence.mk
STAMP_eq_mutant    = tests/equivalence/mutate.py

$(EQ_REFERENCE): $(EQ_DIR)/eq_reference.sum
	mkdir -p $(dir $@)
	$(EQ_REF_CMD) --findings $(dir $@)findings.txt -o $@ $(RTL_FILES) > $(dir $@)reference.log 2>&1 \
	  || { tail -20 $(dir $@)reference.log; exit 1; }
	@echo "equivalence: reference $@ written, findings: $$(cut -d' ' -f1 $(dir $@)findings.txt | sort | uniq -c | tr -s ' \n' ' ')"

$(EQ_REFERENCE_NOSCAN): $(EQ_DIR)/eq_reference.sum
	mkdir -p $(dir $@)
	$(EQ_REF_CMD) $(foreach port,$(EQ_SCAN_OUTPUTS),--remove-port $(port)) --findings $(dir $@)findings_noscan.txt \
	  -o $@ $(RTL_FILES) > $(dir $@)reference_noscan.log 2>&1 || { tail -20 $(dir $@)reference_noscan.log; exit 1; }
	@echo "equivalence: reference $@ written without $(EQ_SCAN_OUTPUTS)"

# Write the placed netlist, and its functional copy without the scan outputs
$(EQ_PLACED) $(EQ_PLACED_FUNC) &: $(RESULTS)/3_place.odb $(EQ_DIR)/eq_netlist.sum
	mkdir -p $(sort $(dir $(EQ_PLACED) $(EQ_PLACED_FUNC)))
	FLOW_ODB=$(RESULTS)/3_place.odb FLOW_NETLIST=$(abspath $(EQ_PLACED)) FLOW_NETLIST_FUNC=$(abspath $(EQ_PLACED_FUNC)) \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit flow/placed_netlist.tcl > $(dir $@)netlist.log 2>&1 \
	  || { tail -20 $(dir $@)netlist.log; exit 1; }
	@grep "^Netlist:" $(dir $@)netlist.log

# Prove each netlist. A pass leaves its last line in the stamp, which a failure never writes.
$(EQ_DIR)/synth/passed: $(EQ_REFERENCE) $(SYNTH_NETLIST) $(EQ_DIR)/eq_proof.sum
	$(EQ_RUN) $(foreach hold,$(EQ_HOLD),--hold $(hold)) --budget $(EQ_BUDGET) --name synth \
	  --reference $(EQ_REFERENCE) --netlist $(SYNTH_NETLIST) --hints $(SYNTH_DIR)/hints --work $(EQ_DIR)/synth \
	  --passed $@

$(EQ_DIR)/place/passed: $(EQ_REFERENCE_NOSCAN) $(EQ_PLACED_FUNC) $(EQ_DIR)/eq_proof.sum
	$(EQ_RUN_PLACE) --budget $(EQ_BUDGET) --name place --netlist $(EQ_PLACED_FUNC) --work $(EQ_DIR)/place --passed $@

# Prove a copy of the placed netlist with one gate changed, ahead of a bit of the SPI's shift register. The checker
# has to find the difference. It looks for a relation between the registers first, for most of its budget, and
# searches for a trace only after that.
$(EQ_MUTANT): $(EQ_PLACED_FUNC) $(EQ_DIR)/eq_mutant.sum
	mkdir -p $(dir $@)
	python3 tests/equivalence/mutate.py $(EQ_PLACED_FUNC) -o $@

$(EQ_DIR)/mutant/caught: $(EQ_REFERENCE_NOSCAN) $(EQ_MUTANT) $(EQ_DIR)/eq_proof.sum
	$(EQ_RUN_PLACE) --budget $(EQ_MUTANT_BUDGET) --expect-difference --name mutant --netlist $(EQ_MUTANT) \
	  --work $(EQ_DIR)/mutant/proof --passed $@

# List the registers without a partner by name, to trace a failed proof
equivalence-census: $(EQ_REFERENCE_NOSCAN) $(EQ_PLACED_FUNC) $(EQ_SCRIPT)
	$(EQ_RUN_PLACE) --budget $(EQ_BUDGET) --census --name census --netlist $(EQ_PLACED_FUNC) --work $(EQ_DIR)/census
