# DARNING-SPC build

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/spc.toml
SIGNOFF_FLAGS ?=

.PHONY: all test ci unit model bench function early signoff clean

all: place

include flow/flow.mk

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

# Whole sign-off from a clean checkout. SIGNOFF_FLAGS takes --record for the run whose figures are kept, or
# --release for the release bars. The timing at the sharp end of the board's edge range runs first, and its verdict
# counts too. Releases 1.0 to 1.2 are rebuilt from their release commit (README).
signoff: gds
	status=0; mkdir -p build/signoff; \
	$(SIGNOFF) run $(CONFIG) --only slack,electrical,clocks -D input_edge_ns=0.12 --out build/signoff/sharp_edges \
	  || status=1; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) > build/signoff/spc.log 2>&1 || status=1; \
	tail -4 build/signoff/spc.log; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/tb build/eq
