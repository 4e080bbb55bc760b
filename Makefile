# DARNING-SPC build

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/spc.toml
ECO_CONFIG := signoff/spc_eco1.toml
ECO2_CONFIG := signoff/spc_eco2.toml
SIGNOFF_FLAGS ?=

.PHONY: all test ci unit model bench function early signoff clean

all: place

include flow/flow.mk
include eco/eco.mk
include eco/eco2.mk

# Unit benches and model self-tests
model:
	$(PYTHON) tests/unit/solver/model_selftest.py
	$(PYTHON) tests/unit/map/model_selftest.py

unit:
	bash tests/unit/periph/run.sh
	bash tests/unit/map/run.sh
	bash tests/unit/solver/run.sh

# Top-level testbench in the simulator, outside sign-off
bench:
	bash tests/run_bench.sh

# Sign-off groups that need only the sources
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and floorplan of the placed chip, before routing
early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/place.def --out build/signoff/early
	$(SIGNOFF) run $(CONFIG) --early build/flow/place.def -D input_edge_ns=0.12 --out build/signoff/early_sharp

# Continuous integration: the README's test command
test ci:
	bash tests/ci.sh

# Whole sign-off from a clean checkout: release 1.0's chip (signoff/spc.toml), release 1.1's ECO of it
# (signoff/spc_eco1.toml) and release 1.2's decap ECO of release 1.1 (signoff/spc_eco2.toml). SIGNOFF_FLAGS takes
# --record for the run whose figures are kept, or --release for the release bars. The timing at the sharp end of
# the board's edge range runs first for each, and its verdict counts too. The whole runs go two at a time, each
# with its log in build/signoff: release 1.0's beside release 1.2's, then release 1.1's once release 1.0's has
# ended. Three side by side took more memory than 48 GB in their deck checks, and two were ended for it.
signoff: place eco1 eco2
	status=0; mkdir -p build/signoff; \
	$(SIGNOFF) run $(CONFIG) --only slack,electrical,clocks -D input_edge_ns=0.12 --out build/signoff/sharp_edges \
	  || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) --only slack,electrical,clocks -D input_edge_ns=0.12 \
	  --out build/signoff/eco1_sharp_edges || status=1; \
	$(SIGNOFF) run $(ECO2_CONFIG) --only slack,electrical,clocks -D input_edge_ns=0.12 \
	  --out build/signoff/eco2_sharp_edges || status=1; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) > build/signoff/spc.log 2>&1 & release10=$$!; \
	sleep 60; $(SIGNOFF) run $(ECO2_CONFIG) $(SIGNOFF_FLAGS) > build/signoff/spc_eco2.log 2>&1 & release12=$$!; \
	wait $$release10 || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) > build/signoff/spc_eco1.log 2>&1 & release11=$$!; \
	wait $$release11 || status=1; wait $$release12 || status=1; \
	for log in spc spc_eco1 spc_eco2; do echo "== $$log"; tail -4 build/signoff/$$log.log; done; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/tb build/eq build/eco1 build/eco2
