#!/usr/bin/env bash
# Continuous integration

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()
background_names=()
background_pids=()

record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $seconds s"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  "$@"
  record "$name" $? $((SECONDS - start))
}

# Start a step beside the others, with its output in build/ci/NAME.log until it is collected
background() {
  local name=$1
  shift
  echo "=== $name: started beside the others: $*"
  rm -f "build/ci/$name.status"
  (
    start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/$name.status"
  ) &
  background_names+=("$name")
  background_pids+=("$!")
}

# Wait for every step in the background and show its output
collect() {
  local index name status seconds
  for index in "${!background_pids[@]}"; do
    name=${background_names[$index]}
    wait "${background_pids[$index]}"
    echo "=== $name: output"
    cat "build/ci/$name.log"
    if read -r status seconds < "build/ci/$name.status"; then
      record "$name" "$status" "$seconds"
    else
      record "$name" 1 0
    fi
  done
  background_names=()
  background_pids=()
}

# Check a sign-off run's verdict line
verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"
}

# Bench, coverage and mutants of the RTL need only the sources, and take longest, so they start first and run
# beside the layout. The 125 MHz grade's bench runs the locked testbench on its own vectors.
step models make --no-print-directory model
background function verdict build/ci_function.log signoff run signoff/spc.toml --only lock,design,bench,coverage \
  --out build/signoff/function
background mutants verdict build/ci_mutants.log signoff run signoff/spc.toml --only mutants --out build/signoff/mutants
background unit-benches make --no-print-directory unit
background bench-125mhz verdict build/ci_bench_fast.log signoff run signoff/spc_fast.toml --only lock,design,bench \
  --out build/signoff/bench_fast

# The project's own checks, each on its good and bad inputs
step top-layer-check bash tests/top_layer/run.sh
step scan-order-check bash tests/scan_order/run.sh
step board-settings-check bash tests/board_settings/run.sh
step pad-list-check bash tests/pads/run.sh
step levels-check bash tests/levels/run.sh
step decap-check bash tests/decap/run.sh
step power-breakdown-check bash tests/power_breakdown/run.sh
step check-misses-check bash tests/check_misses/run.sh
step tm2-space-check bash tests/tm2_space/run.sh
step supply-shapes-check bash tests/supply_shapes/run.sh

# Synthesis, and the equivalence of its netlist with the RTL beside the layout
step synthesis make --no-print-directory synth
background equivalence-synth make --no-print-directory equivalence-synth

# Layout through global placement, with its floorplan checks
step place make --no-print-directory place

# Constraints on the placed design at both grades and both ends of the board edge range
for level in spc spc_fast; do
  background early-$level verdict build/ci_early_$level.log signoff run signoff/$level.toml \
    --early build/flow/place.def --out build/signoff/early_$level
  background early-sharp-edges-$level verdict build/ci_early_sharp_$level.log signoff run signoff/$level.toml \
    --early build/flow/place.def -D input_edge_ns=0.12 --out build/signoff/early_sharp_$level
done

# Equivalence of the placed netlist, the last of this flow, with scan_en and test_mode held low, and of a copy
# with one gate changed, which the proof has to catch
step equivalence-place bash tests/equivalence/run.sh

collect

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
