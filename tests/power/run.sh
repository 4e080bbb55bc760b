#!/usr/bin/env bash
# Power scenario runs

set -u
cd "$(dirname "$0")/../.."

build=build/power_tb
jobs=${BENCH_JOBS:-2}
python=${PYTHON:-python3}
vectors=tests/cases/power
figures=tests/power/figures.txt
mkdir -p "$build"
passed=0
failed=0

# Check that the committed vectors are what the generator writes
echo "checking $vectors against tests/gen/gen_power.py"
rm -rf "$build/vectors"
if $python tests/gen/gen_power.py --output "$build/vectors" > "$build/vectors.log" 2>&1 &&
   diff -r "$build/vectors" "$vectors" >> "$build/vectors.log" 2>&1; then
  passed=$((passed + 1))
  echo "pass  vectors match their generator"
else
  failed=$((failed + 1))
  echo "FAIL  vectors differ from their generator or it stopped; see $build/vectors.log"
fi

# Collect the design files and the runs: the scenarios, then the workload run of the chip bench for its figures
read_design() {
  $python - "$1" <<'EOF'
import json, sys
design = json.load(open("design.json"))
if sys.argv[1] == "files":
    print("\n".join(design["files"]))
elif sys.argv[1] == "workload":
    print("\n".join(run for run in design["bench"]["plusargs"] if "+test=workload " in run + " "))
else:
    print(design["clocks"][0]["period_ns"])
EOF
}

mapfile -t design_files < <(read_design files | grep -v "^$")
mapfile -t runs < <(grep -v '^#' $vectors/runs.txt)
mapfile -t reference < <(read_design workload | grep -v "^$")
runs+=("${reference[@]}")
period=$(read_design period)

# Keep only the named runs
if [ $# -gt 0 ]; then
  wanted=("$@")
  picked=()
  for run in "${runs[@]}"; do
    for name in "${wanted[@]}"; do
      case "$run" in *"test=$name "*) picked+=("$run") ;; esac
    done
  done
  runs=("${picked[@]}")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "no run to do"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# Kit models of the SRAM macros and the project's cell models
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(tb/cells/*.v
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Build the testbench with the PO_DELAY probes bound, as tests/run_bench.sh does
echo "building the testbench in $build/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module spc_tb --Mdir "$build/obj" -o bench -j "$jobs" --build-jobs "$jobs" -CFLAGS -O1 \
  "${models[@]}" "${design_files[@]}" tb/spc_tb.sv tb/po_delay_probe.sv > "$build/obj.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/bench" ]; then
  grep -m 5 '%Error' "$build/obj.log"
  echo "the testbench does not build; see $build/obj.log"
  echo "$passed passed, $((failed + ${#runs[@]})) failed"
  exit 1
fi

# Compare the figures of a run with those the RTL before the power gates gave
check_figures() {
  local name=$1 log=$2 figure expected seen status=0
  while read -r figure expected; do
    seen=$(awk -v name="$figure" '$1 == "FIGURE" && $2 == name { print $3 }' "$log" | tail -1)
    if [ "$seen" != "$expected" ]; then
      echo "      figure $figure is ${seen:-missing}, expected $expected"
      status=1
    fi
  done < <(awk -v run="$name" '$1 == run { print $2, $3 }' "$figures")
  return $status
}

# Run
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  test_name=$(echo "$run" | sed 's/.*+test=\([^ ]*\).*/\1/')
  log="$build/run.$test_name.log"
  start=$(date +%s.%N)
  read -r -a arguments <<< "$run"
  timeout 600 "$build/obj/bench" +verilator+seed+1 "${arguments[@]}" +period_ns="$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -1)
  if ! grep -q 'PO_DELAY probes bound' "$log"; then
    failed=$((failed + 1))
    printf "FAIL  %-12s %6.1f s  %s\n" "$test_name" "$seconds" "the PO_DELAY probes did not run"
  elif [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    failed=$((failed + 1))
    printf "FAIL  %-12s %6.1f s  %s\n" "$test_name" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$verdict")"
  elif ! check_figures "$test_name" "$log"; then
    failed=$((failed + 1))
    printf "FAIL  %-12s %6.1f s  %s\n" "$test_name" "$seconds" "figures differ from the RTL before the power gates"
  else
    passed=$((passed + 1))
    printf "pass  %-12s %6.1f s\n" "$test_name" "$seconds"
  fi
  grep '^FIGURE ' "$log" | grep -v '_ns ' | sed 's/^/      /'
done
printf "all runs %.1f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
