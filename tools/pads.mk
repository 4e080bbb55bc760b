# Pad list with board timing, from the routed layout

# GRADE (tools/checks.mk) sets the clk period of the port timing, and here the folder, the page, its title and the
# board check's table of PO_DELAY settings, which make checks at the same grade writes
ifeq ($(GRADE),125)
PADS_DIR     ?= build/pads_fast
PADS_OUT     ?= doc/pads_125mhz.rst
else
PADS_DIR     ?= build/pads
PADS_OUT     ?= doc/pads.rst
endif
PADS_THREADS ?= 2
PADS_MODES    = func shift
PADS_CORNERS  = slow typ fast
PADS_EDGES    = 3.0 0.12
PADS_ROOT    ?= $(SPC_ROOT)
PADS_TIMING  ?= $(PADS_DIR)/ports
PADS_EXTRA   ?= --board-settings $(CHECKS_DIR)/board_settings.txt --grade '$(GRADE) MHz grade'

.PHONY: pads

# Time every signal port in each mode, corner and board edge, then write the generated page
pads:
	@mkdir -p $(PADS_DIR)/ports; rm -f $(PADS_DIR)/ports/*; status=0; \
	for mode in $(PADS_MODES); do for corner in $(PADS_CORNERS); do for edge in $(PADS_EDGES); do \
	  run=$(PADS_DIR)/ports/ports_$${mode}_$${corner}_$$edge; \
	  $(CHECK_ENV) PORT_MODE=$$mode PORT_CORNER=$$corner PORT_EDGE=$$edge PORT_ODB=$(RESULTS)/6_final.odb \
	    PORT_SPEF=$(RESULTS)/6_final.spef PORT_TABLE=$$run.txt \
	    $(LAYOUT_TOOL) -threads $(PADS_THREADS) -exit flow/port_timing.tcl > $$run.log 2>&1 || status=1; \
	  grep -E "^Ports: (wrote|cannot)|Error" $$run.log; \
	done; done; done; [ $$status -eq 0 ]
	cd $(PADS_ROOT) && python3 scripts/pad_list.py --def $(patsubst $(PADS_ROOT)/%,%,$(RESULTS))/6_final.def \
	  --timing $(PADS_TIMING) --out $(PADS_OUT) $(PADS_EXTRA)
