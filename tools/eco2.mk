# Equivalence checking of the release 1.2 decap ECO with eqcheck

# The decap ECO's netlist against release 1.1's ECO netlist, netlist to netlist, with scan_en and test_mode low.
# Both are written by the same script from their routed databases; decap and fill carry no logic and are left
# out of both. The reference keeps release 1.1's box models of the pads and memories.
EQ_ECO2_DIR       = $(ECO2_DIR)/eq
EQ_ECO2_BUDGET   ?= 1800
EQ_ECO2_NETLIST   = $(EQ_ECO2_DIR)/netlist/spc_chip_func.v
EQ_ECO2_REFERENCE = $(EQ_ECO2_DIR)/reference/spc_chip.v

.PHONY: equivalence-eco2 equivalence-eco2-mutant

equivalence-eco2: $(EQ_ECO2_DIR)/proof/passed

$(EQ_ECO2_NETLIST): $(ECO2_RESULTS)/6_final.odb flow/eco1_netlist.tcl
	mkdir -p $(dir $@)
	FLOW_ODB=$(ECO2_RESULTS)/6_final.odb FLOW_NETLIST_FUNC=$(abspath $@) \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit flow/eco1_netlist.tcl > $(dir $@)netlist.log 2>&1 \
	  || { tail -20 $(dir $@)netlist.log; exit 1; }
	@grep "^Netlist:" $(dir $@)netlist.log

$(EQ_ECO2_REFERENCE): $(EQ_ECO_NETLIST) $(EQ_ECO_REFERENCE)
	mkdir -p $(dir $@)
	cp $(EQ_ECO_NETLIST) $@
	cp $(EQ_ECO_REFERENCE).boxes $@.boxes

$(EQ_ECO2_DIR)/proof/passed: $(EQ_ECO2_REFERENCE) $(EQ_ECO2_NETLIST) $(EQ_SCRIPT) tools/eco2.mk
	$(EQ_RUN) $(foreach hold,$(EQ_HOLD_PLACE),--hold $(hold)) --budget $(EQ_ECO2_BUDGET) --name eco2 \
	  --reference $(EQ_ECO2_REFERENCE) --netlist $(EQ_ECO2_NETLIST) --stages $(ECO_SYNTH)/stages \
	  --work $(EQ_ECO2_DIR)/proof --passed $@

# A copy of the ECO netlist with one gate swapped ahead of PO_DELAY's register, proved against the same reference:
# the checker has to find the difference
EQ_ECO2_MUTANT         = $(EQ_ECO2_DIR)/mutant/spc_chip_func.v
EQ_ECO2_MUTANT_BUDGET ?= 1500

equivalence-eco2-mutant: $(EQ_ECO2_DIR)/mutant/caught

$(EQ_ECO2_MUTANT): $(EQ_ECO2_NETLIST) tests/equivalence/mutate.py
	mkdir -p $(dir $@)
	python3 tests/equivalence/mutate.py $(EQ_ECO2_NETLIST) -o $@ --flops '\u_core.u_csr.po_delay'

$(EQ_ECO2_DIR)/mutant/caught: $(EQ_ECO2_REFERENCE) $(EQ_ECO2_MUTANT) $(EQ_SCRIPT) tools/eco2.mk
	$(EQ_RUN) $(foreach hold,$(EQ_HOLD_PLACE),--hold $(hold)) --budget $(EQ_ECO2_MUTANT_BUDGET) --expect-difference \
	  --name eco2_mutant --reference $(EQ_ECO2_REFERENCE) --netlist $(EQ_ECO2_MUTANT) --stages $(ECO_SYNTH)/stages \
	  --work $(EQ_ECO2_DIR)/mutant/proof --passed $@
