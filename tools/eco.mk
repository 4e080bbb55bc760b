# Equivalence checking of the release 1.1 ECO with eqcheck

# Release 1.1: the ECO netlist against the patched RTL's synthesised netlist, netlist to netlist, with scan_en
# and test_mode low. Both sides drive the scan_out pads low, as the RTL does, so the chain ends are left out.
EQ_ECO_DIR     = $(ECO_DIR)/eq
EQ_ECO_BUDGET ?= 3600
EQ_ECO_NETLIST = $(EQ_ECO_DIR)/netlist/spc_chip_func.v

.PHONY: equivalence-eco1

# Three proofs: the ECO netlist against the patched RTL's synthesised netlist (netlist to netlist), the ECO
# netlist against the patched RTL, guided by release 1.0's synthesis stages since its unchanged logic is that
# synthesis, and the synthesised netlist against the patched RTL
equivalence-eco1: $(EQ_ECO_DIR)/rtl_proof/passed $(EQ_ECO_DIR)/synth_proof/passed $(EQ_ECO_DIR)/proof/passed

$(EQ_ECO_NETLIST): $(ECO_RESULTS)/6_final.odb flow/eco1_netlist.tcl
	mkdir -p $(dir $@)
	FLOW_ODB=$(ECO_RESULTS)/6_final.odb FLOW_NETLIST_FUNC=$(abspath $@) \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit flow/eco1_netlist.tcl > $(dir $@)netlist.log 2>&1 \
	  || { tail -20 $(dir $@)netlist.log; exit 1; }
	@grep "^Netlist:" $(dir $@)netlist.log

# The synthesised netlist is the reference. Its box models of the pads and memories come from gatesyn's
# reference of the patched RTL.
EQ_ECO_REFERENCE = $(EQ_ECO_DIR)/reference/spc_chip.v

$(EQ_ECO_REFERENCE): $(ECO_NETLIST) tools/eco.mk
	mkdir -p $(dir $@) $(EQ_ECO_DIR)/rtl
	$(EQ_REF_CMD) --findings $(EQ_ECO_DIR)/rtl/findings.txt -o $(EQ_ECO_DIR)/rtl/spc_chip.v \
	  $$(python3 -c 'import json,sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(ECO_SRC)) \
	  > $(EQ_ECO_DIR)/rtl/reference.log 2>&1 || { tail -20 $(EQ_ECO_DIR)/rtl/reference.log; exit 1; }
	cp $(EQ_ECO_DIR)/rtl/spc_chip.v.boxes $@.boxes
	cp $(ECO_NETLIST) $@

$(EQ_ECO_DIR)/proof/passed: $(EQ_ECO_REFERENCE) $(EQ_ECO_NETLIST) $(EQ_SCRIPT) tools/eco.mk
	$(EQ_RUN) $(foreach hold,$(EQ_HOLD_PLACE),--hold $(hold)) --budget $(EQ_ECO_BUDGET) --name eco1 \
	  --reference $(EQ_ECO_REFERENCE) --netlist $(EQ_ECO_NETLIST) --stages $(ECO_SYNTH)/stages \
	  --work $(EQ_ECO_DIR)/proof --passed $@

$(EQ_ECO_DIR)/rtl_proof/passed: $(EQ_ECO_REFERENCE) $(EQ_ECO_NETLIST) $(EQ_SCRIPT) tools/eco.mk
	$(EQ_RUN) $(foreach hold,$(EQ_HOLD_PLACE),--hold $(hold)) --budget $(EQ_BUDGET) --name eco1_rtl \
	  --reference $(EQ_ECO_DIR)/rtl/spc_chip.v --netlist $(EQ_ECO_NETLIST) --stages $(SYNTH_DIR)/stages \
	  --work $(EQ_ECO_DIR)/rtl_proof --passed $@

$(EQ_ECO_DIR)/synth_proof/passed: $(EQ_ECO_REFERENCE) $(EQ_SCRIPT) tools/eco.mk
	$(EQ_RUN) $(foreach hold,$(EQ_HOLD),--hold $(hold)) --budget $(EQ_ECO_BUDGET) --name eco1_synth \
	  --reference $(EQ_ECO_DIR)/rtl/spc_chip.v --netlist $(ECO_NETLIST) --stages $(ECO_SYNTH)/stages \
	  --work $(EQ_ECO_DIR)/synth_proof --passed $@

# A copy of the ECO netlist with one gate swapped ahead of PO_DELAY's register, which the host reads back, proved
# against the same reference: the checker has to find the difference. The select register behind it only moves
# edges, so a fault there leaves every output equal at zero delay and no proof can see it.
EQ_ECO_MUTANT        = $(EQ_ECO_DIR)/mutant/spc_chip_func.v
EQ_ECO_MUTANT_BUDGET ?= 1500

.PHONY: equivalence-eco1-mutant
equivalence-eco1-mutant: $(EQ_ECO_DIR)/mutant/caught

$(EQ_ECO_MUTANT): $(EQ_ECO_NETLIST) tests/equivalence/mutate.py
	mkdir -p $(dir $@)
	python3 tests/equivalence/mutate.py $(EQ_ECO_NETLIST) -o $@ --flops '\u_core.u_csr.po_delay'

$(EQ_ECO_DIR)/mutant/caught: $(EQ_ECO_REFERENCE) $(EQ_ECO_MUTANT) $(EQ_SCRIPT) tools/eco.mk
	$(EQ_RUN) $(foreach hold,$(EQ_HOLD_PLACE),--hold $(hold)) --budget $(EQ_ECO_MUTANT_BUDGET) --expect-difference \
	  --name eco1_mutant --reference $(EQ_ECO_REFERENCE) --netlist $(EQ_ECO_MUTANT) --stages $(ECO_SYNTH)/stages \
	  --work $(EQ_ECO_DIR)/mutant/proof --passed $@
