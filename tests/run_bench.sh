#!/usr/bin/env bash
# Chip testbench runs

set -u
cd "$(dirname "$0")/.."

# The level's design file: design.json (115 MHz) by default, DESIGN=design_fast.json for the 125 MHz grade. Its
# clk period, runs and vector folder are used, and each design file gets a build folder of its own.
design=${DESIGN:-design.json}
if [ ! -f "$design" ]; then
  echo "$design does not exist"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ "$design" = design.json ]; then
  build=${BENCH_BUILD:-build/tb}
else
  build=${BENCH_BUILD:-build/tb_$(basename "$design" .json)}
fi
jobs=${BENCH_JOBS:-2}
python=${PYTHON:-python3}
mkdir -p "$build"
echo "design file $design, build folder $build"

# Collect the design files and the runs
read_design() {
  $python - "$design" "$1" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1])) if os.path.exists(sys.argv[1]) else {}
bench = design.get("bench") or {}
if sys.argv[2] == "files":
    files = list(design.get("files") or [])
    print("\n".join(files))
elif sys.argv[2] == "runs":
    runs = bench.get("plusargs")
    if runs:
        print("\n".join(runs))
elif sys.argv[2] == "period":
    clocks = design.get("clocks") or []
    print(clocks[0]["period_ns"] if clocks and clocks[0].get("period_ns") else "")
elif sys.argv[2] == "data":
    print((bench.get("data") or ["tests/cases/bench"])[0])
EOF
}

vectors=$(read_design data)

# Generate the vectors only where none are committed. The committed vectors are locked, and a checkout gives the
# files arbitrary dates, so a date comparison would regenerate them at random. Only the default folder is written
# here: another grade's vectors need the generator's --period-ps, --interval-ns and --output.
if ! ls $vectors/*.vec > /dev/null 2>&1; then
  if [ "$vectors" != tests/cases/bench ]; then
    echo "$vectors has no vectors: write them with tests/gen/gen_bench.py --period-ps, --interval-ns and --output"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "generating vectors"
  $python tests/gen/gen_bench.py || { echo "vector generation failed"; echo "0 passed, 1 failed"; exit 1; }
fi

mapfile -t design_files < <(read_design files | grep -v "^$")
if [ ${#design_files[@]} -eq 0 ]; then
  if [ -f rtl/spc_core.sv ]; then
    design_files=(rtl/*.sv)
  else
    echo "rtl/spc_core.sv is missing: building against the port-only placeholder in $build/placeholder"
    design_files=("$build/placeholder/spc_chip.sv")
  fi
fi

mapfile -t runs < <(read_design runs | grep -v "^$")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(grep -v '^#' $vectors/runs.txt)
fi

# Runs built with a transport delay in the delay cell model, so that the position link's pin timing shows. Sign-off
# never sets the define, so these runs are the bench's own.
cell_delay_ps=250
# The design's po_delay run, so that its vectors and period follow the design file.
mapfile -t cell_runs < <(printf '%s\n' "${runs[@]}" | grep -E '(^| )\+test=po_delay( |$)')

# Keep only the named runs
pick() {
  local run name
  for run in "$@"; do
    for name in "${wanted[@]}"; do
      case "$run" in *"test=$name "* | *"test=$name") echo "$run" ;; esac
    done
  done
}
if [ $# -gt 0 ]; then
  wanted=("$@")
  mapfile -t runs < <(pick "${runs[@]}")
  mapfile -t cell_runs < <(pick "${cell_runs[@]}")
fi

period=${BENCH_PERIOD_NS:-$(read_design period)}
period=${period:-8.696}

# Kit models of the SRAM macros and the project's cell models
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(tb/cells/*.v
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# The probes reach inside the chip, which the sign-off bench must not, so only this script binds them
bench_files=(tb/spc_tb.sv tb/po_delay_probe.sv)

# Build one testbench program into a folder
build_bench() {
  local folder=$1
  shift
  echo "building the testbench in $folder"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= "$@" --x-initial unique --x-assign unique \
    --top-module spc_tb --Mdir "$folder" -o bench -j "$jobs" --build-jobs "$jobs" \
    -CFLAGS -O1 "${models[@]}" "${design_files[@]}" "${bench_files[@]}" > "$folder.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$folder/bench" ]; then
    grep -m 5 '%Error' "$folder.log"
    echo "the testbench does not build; see $folder.log"
    return 1
  fi
}

total=$((${#runs[@]} + ${#cell_runs[@]}))
if [ ${#runs[@]} -gt 0 ] && ! build_bench "$build/obj"; then
  echo "0 passed, $total failed"
  exit 1
fi
if [ ${#cell_runs[@]} -gt 0 ] && ! build_bench "$build/obj_cell" -DSPC_DELAY_CELL_PS=$cell_delay_ps; then
  echo "0 passed, $total failed"
  exit 1
fi

# Run
passed=0
failed=0
total_start=$(date +%s.%N)
run_list() {
  local program=$1 prefix=$2
  shift 2
  local run name log start code seconds verdict
  for run in "$@"; do
    name=$prefix$(echo "$run" | sed 's/^+//; s/ +/,/g; s|/|_|g')
    log="$build/run.$name.log"
    start=$(date +%s.%N)
    read -r -a arguments <<< "$run"
    timeout 600 "$program" +verilator+seed+1 "${arguments[@]}" +period_ns="$period" > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -1)
    if ! grep -q 'PO_DELAY probes bound' "$log"; then
      failed=$((failed + 1))
      printf "FAIL  %-40s %6.1f s  %s\n" "$name" "$seconds" "the PO_DELAY probes did not run"
    elif [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
      passed=$((passed + 1))
      printf "pass  %-40s %6.1f s\n" "$name" "$seconds"
    else
      failed=$((failed + 1))
      printf "FAIL  %-40s %6.1f s  %s\n" "$name" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$verdict")"
    fi
    grep '^FIGURE ' "$log" | sed 's/^/      /'
  done
}
run_list "$build/obj/bench" "" "${runs[@]}"
run_list "$build/obj_cell/bench" "cell_delay." "${cell_runs[@]}"
printf "all runs %.1f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
