# Hand-off views with laypnr

VIEWS_DIR     ?= build/views
VIEWS_THREADS ?= 2
VIEWS_DEF     ?= $(RESULTS)/6_final.def
VIEWS_GDS     ?= $(CHIP_GDS)
VIEWS_CONFIG  ?= signoff/spc.toml
VIEWS_FAST_CONFIG ?= signoff/spc_fast.toml
VIEWS_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES    = func shift
VIEWS_PYTHON  ?= $(PYTHON_EXE)

VIEWS        = $(abspath $(VIEWS_DIR))
VIEWS_RUN    = $(VIEWS)/run
VIEWS_CHECK  = $(VIEWS)/check
VIEWS_SRAMS := $(shell sed -nE 's/^SRAMS *= *//p' flow/config.mk)
VIEWS_ENV    = SPC_ROOT=$(SPC_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 VIEWS_DIR=$(VIEWS) \
               VIEWS_RUN=$(VIEWS_RUN) VIEWS_DEF=$(abspath $(VIEWS_DEF)) VIEWS_SRAMS="$(VIEWS_SRAMS)"
VIEWS_LAYOUT = $(LAYOUT_TOOL) -threads $(VIEWS_THREADS) -exit

VIEWS_LAYOUT_FILES = spc_chip.lef spc_chip.v spc_chip_pg.v $(foreach corner,$(VIEWS_CORNERS),spc_chip_$(corner).spef)
VIEWS_FILES = spc_chip.gds $(VIEWS_LAYOUT_FILES) $(foreach corner,$(VIEWS_CORNERS),spc_chip_$(corner).lib) \
              $(foreach mode,$(VIEWS_MODES),$(mode).sdc) func_125mhz.sdc bondpad_70x70.lib bondpad_70x70.v sources.txt

.PHONY: views check-views

# Keep to one session at a time, so that a parallel make stays within VIEWS_THREADS
.NOTPARALLEL: views

views: $(addprefix $(VIEWS)/,$(VIEWS_FILES))
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS)"

# Name the inputs by their dates rather than make them prerequisites, so that the views never start the flow.
# The GDS is copied as it is, since sign-off judged that file.
views_date = $(if $(wildcard $(1)),$(shell date -r $(1) +%Y%m%d%H%M%S),missing)
VIEWS_INPUTS = $(VIEWS_RUN)/inputs-$(call views_date,$(VIEWS_DEF))-$(call views_date,$(VIEWS_GDS)).stamp

$(VIEWS_INPUTS):
	@for input in $(VIEWS_DEF) $(VIEWS_GDS); do \
	  [ -s $$input ] || { echo "views: $$input is missing or empty"; exit 1; }; done
	@[ $(VIEWS_GDS) -nt $(VIEWS_DEF) ] || echo "views: note: $(VIEWS_GDS) is older than $(VIEWS_DEF)"
	mkdir -p $(VIEWS_RUN)
	rm -f $(VIEWS_RUN)/inputs-*.stamp
	touch $@

# Copy the GDS and check the copy against the source's checksum, taken first
$(VIEWS)/spc_chip.gds: $(VIEWS_INPUTS)
	sha=$$(sha256sum < $(VIEWS_GDS) | cut -d' ' -f1); \
	cp $(VIEWS_GDS) $@.part; \
	[ "$$(sha256sum < $@.part | cut -d' ' -f1)" = "$$sha" ] || { echo "views: $(VIEWS_GDS) changed while copied"; exit 1; }; \
	echo "gds $(abspath $(VIEWS_GDS)) $$(date -r $(VIEWS_GDS) +%Y-%m-%dT%H:%M:%S) $$sha" > $(VIEWS_RUN)/gds.txt
	mv $@.part $@

$(VIEWS)/sources.txt: $(VIEWS_INPUTS) $(VIEWS)/spc_chip.gds
	{ echo "def $(abspath $(VIEWS_DEF)) $$(date -r $(VIEWS_DEF) +%Y-%m-%dT%H:%M:%S) $$(sha256sum < $(VIEWS_DEF) | cut -d' ' -f1)"; \
	  cat $(VIEWS_RUN)/gds.txt; echo "commit $$(git describe --always --dirty)"; } > $@

$(addprefix $(VIEWS)/,$(VIEWS_LAYOUT_FILES)) &: $(VIEWS_INPUTS) flow/views_layout.tcl flow/views_kit.tcl
	$(VIEWS_ENV) $(VIEWS_LAYOUT) flow/views_layout.tcl > $(VIEWS_RUN)/layout.log 2>&1 \
	  || { tail -20 $(VIEWS_RUN)/layout.log; exit 1; }
	@grep "^Views:" $(VIEWS_RUN)/layout.log

$(addprefix $(VIEWS)/,$(addsuffix .sdc,$(VIEWS_MODES))) &: $(VIEWS_CONFIG) $(wildcard constraints/*.sdc) flow/views_sdc.tcl
	mkdir -p $(VIEWS)
	tclsh flow/views_sdc.tcl $(VIEWS_CONFIG) $(SPC_ROOT) $(VIEWS)

# The 125 MHz grade's functional constraints; shift mode is the same at both grades
$(VIEWS)/func_125mhz.sdc: $(VIEWS_FAST_CONFIG) $(wildcard constraints/*.sdc) flow/views_sdc.tcl
	mkdir -p $(VIEWS_RUN)/fast
	tclsh flow/views_sdc.tcl $(VIEWS_FAST_CONFIG) $(SPC_ROOT) $(VIEWS_RUN)/fast
	cp $(VIEWS_RUN)/fast/func.sdc $@

# One session for each corner, with that corner's libraries alone
$(VIEWS)/spc_chip_%.lib: $(VIEWS)/spc_chip_%.spef $(VIEWS)/func.sdc $(VIEWS_INPUTS) flow/views_model.tcl flow/views_kit.tcl
	VIEWS_CORNER=$* $(VIEWS_ENV) $(VIEWS_LAYOUT) flow/views_model.tcl > $(VIEWS_RUN)/model_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_RUN)/model_$*.log; exit 1; }
	@grep "^Views:" $(VIEWS_RUN)/model_$*.log

$(VIEWS)/bondpad_70x70.%: flow/views/bondpad_70x70.%
	mkdir -p $(VIEWS)
	cp $< $@

# Read every view back. Each step runs whatever an earlier one found, and the target fails if any step did.
VIEWS_CHECK_ENV = $(VIEWS_ENV) VIEWS_CHECK_DIR=$(VIEWS_CHECK)

check-views:
	@rm -rf $(VIEWS_CHECK); mkdir -p $(VIEWS_CHECK); failed=""; \
	step() { name=$$1; shift; echo "== views check: $$name"; \
	  "$$@" > $(VIEWS_CHECK)/$$name.log 2>&1; status=$$?; \
	  grep -E "^Views check:|^Constraints:|Error" $(VIEWS_CHECK)/$$name.log; \
	  if [ $$status -ne 0 ]; then failed="$$failed $$name"; tail -3 $(VIEWS_CHECK)/$$name.log | grep -v "^Views check:"; fi; }; \
	step files $(VIEWS_PYTHON) scripts/check_views.py files --views $(VIEWS) $(VIEWS_FILES); \
	step lef env VIEWS_CHECK=lef $(VIEWS_CHECK_ENV) $(VIEWS_LAYOUT) flow/views_check.tcl; \
	step netlist env VIEWS_CHECK=netlist $(VIEWS_CHECK_ENV) $(VIEWS_LAYOUT) flow/views_check.tcl; \
	for corner in $(VIEWS_CORNERS); do \
	  step $$corner env VIEWS_CHECK=corner VIEWS_CORNER=$$corner $(VIEWS_CHECK_ENV) $(VIEWS_LAYOUT) flow/views_check.tcl; \
	done; \
	step ports $(VIEWS_PYTHON) scripts/check_views.py ports --views $(VIEWS) --check-dir $(VIEWS_CHECK) \
	  $(VIEWS_CORNERS); \
	for entry in $(foreach mode,$(VIEWS_MODES),$(mode):$(VIEWS_CONFIG):$(mode)) func:$(VIEWS_FAST_CONFIG):func_125mhz; do \
	  mode=$${entry%%:*}; rest=$${entry#*:}; config=$${rest%%:*}; view=$${rest#*:}; \
	  vars=$$($(VIEWS_PYTHON) scripts/check_views.py mode --config $$config --mode $$mode --what vars) \
	    && files=$$($(VIEWS_PYTHON) scripts/check_views.py mode --config $$config --mode $$mode --what files) \
	    || { failed="$$failed mode_$$view"; continue; }; \
	  for source in views committed; do \
	    step sdc_$${view}_$$source env VIEWS_CHECK=sdc VIEWS_MODE=$$view VIEWS_SDC_SOURCE=$$source \
	      VIEWS_SDC_VARS="$$vars" VIEWS_SDC_FILES="$$files" $(VIEWS_CHECK_ENV) $(VIEWS_LAYOUT) flow/views_check.tcl; \
	  done; \
	done; \
	step sdc $(VIEWS_PYTHON) scripts/check_views.py sdc --check-dir $(VIEWS_CHECK) $(VIEWS_MODES) func_125mhz; \
	step gds $(VIEWS_PYTHON) scripts/check_views.py gds --views $(VIEWS) --check-dir $(VIEWS_CHECK); \
	if [ -n "$$failed" ]; then echo "views check: FAILED:$$failed"; exit 1; fi; echo "views check: all passed"
