# DARNING-SPC build

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/spc.toml
# Speed grades, each judged by sign-off on the one layout: 115 MHz (spc) and 125 MHz (spc_fast)
LEVELS  := spc spc_fast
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

# Constraints and floorplan of the placed chip, before routing, at both grades and both ends of the board edge range
early: place
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --early build/flow/place.def --out build/signoff/early_$$level || exit 1; \
	  $(SIGNOFF) run signoff/$$level.toml --early build/flow/place.def -D input_edge_ns=0.12 \
	    --out build/signoff/early_sharp_$$level || exit 1; \
	done

# Continuous integration: the README's test command
test ci:
	bash tests/ci.sh

# Whole sign-off from a clean checkout: the layout is built once and judged at both grades. SIGNOFF_FLAGS takes
# --record for the run whose figures are kept, or --release for the release bars. The project's own checks of both
# grades run first, and each of their misses must stand in signoff/pending under its key. The timing at the sharp
# end of the board's edge range runs next for each grade, and its verdict counts too. The whole runs go one after
# the other, since two side by side ran a 48 GB machine out of memory with nothing else running. Before them the
# chip GDS is held to rule TM2.bR, whose form in the kit's deck finds no marker where it should, and the final
# layout's TopMetal supply shapes to those that the grid script draws. Releases 1.0 to 3.0 are rebuilt from their
# release commit (README).
GRADE_CHECKS := 115=build/checks 125=build/checks_fast

signoff: gds
	status=0; mkdir -p build/signoff; \
	$(MAKE) --no-print-directory check-tm2-space > build/signoff/tm2_space.log 2>&1 || status=1; \
	tail -1 build/signoff/tm2_space.log; \
	$(MAKE) --no-print-directory ring-check > build/signoff/ring_check.log 2>&1 || status=1; \
	tail -1 build/signoff/ring_check.log; \
	pids=; \
	for grade in $(GRADE_CHECKS); do \
	  $(MAKE) --no-print-directory checks GRADE=$${grade%%=*} > build/signoff/checks_$${grade%%=*}.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	$(PYTHON) scripts/check_misses.py --pending signoff/pending $(addprefix --grade ,$(GRADE_CHECKS)) \
	  --out build/signoff/misses.txt || status=1; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only slack,electrical,clocks -D input_edge_ns=0.12 \
	    --out build/signoff/sharp_edges_$$level || status=1; \
	done; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) > build/signoff/$$level.log 2>&1 || status=1; \
	done; \
	for level in $(LEVELS); do echo "== $$level"; tail -4 build/signoff/$$level.log; done; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/tb build/eq
