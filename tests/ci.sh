#!/usr/bin/env bash
# Continuous integration

cd "$(dirname "$0")/.."
mkdir -p build
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# Check a sign-off run's verdict line
verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"
}

# Models and unit benches
step models make --no-print-directory model
step unit-benches make --no-print-directory unit

# The project's own checks, each on its good and bad inputs
step top-layer-check bash tests/top_layer/run.sh
step scan-order-check bash tests/scan_order/run.sh
step board-settings-check bash tests/board_settings/run.sh
step pad-list-check bash tests/pads/run.sh
step decap-check bash tests/decap/run.sh
step power-breakdown-check bash tests/power_breakdown/run.sh

# Bench, mutants and coverage of the RTL
step function verdict build/ci_function.log signoff run signoff/spc.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/function

# Layout through global placement, with its floorplan checks
step place make --no-print-directory place

# Equivalence of the synthesised netlist with the RTL
step equivalence-synth make --no-print-directory equivalence-synth

# Equivalence of the placed netlist, the last of this flow, with scan_en and test_mode held low, and of a copy
# with one gate changed, which the proof has to catch
step equivalence-place bash tests/equivalence/run.sh

# Constraints on the placed design at both ends of the board edge range
step early verdict build/ci_early.log signoff run signoff/spc.toml --early build/flow/place.def \
  --out build/signoff/early
step early-sharp-edges verdict build/ci_early_sharp.log signoff run signoff/spc.toml --early build/flow/place.def \
  -D input_edge_ns=0.12 --out build/signoff/early_sharp

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
