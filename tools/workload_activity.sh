#!/usr/bin/env bash
# Workload activity of a netlist in poppy
#
# The level being measured gives the workload vectors and the clk period: ACTIVITY_VECTORS and ACTIVITY_PERIOD_NS,
# by default the 115 MHz grade's (tests/cases/bench/workload.vec at 8.696 ns). The vectors' header must name the
# same clock, as the testbench requires, and OUT_DIR/activity.txt records both for the power checks.

set -u
cd "$(dirname "$0")/.."

netlist=${1:-}
out=${2:-}
threads=${ACTIVITY_THREADS:-3}
vectors=${ACTIVITY_VECTORS:-tests/cases/bench/workload.vec}
period_ns=${ACTIVITY_PERIOD_NS:-8.696}
bench=tb/spc_tb.sv
[ -n "$netlist" ] && [ -n "$out" ] || {
  echo "usage: [ACTIVITY_VECTORS=FILE ACTIVITY_PERIOD_NS=NS] tools/workload_activity.sh NETLIST OUT_DIR"; exit 1; }
for file in "$netlist" "$vectors" "$bench"; do
  [ -f "$file" ] || { echo "activity: $file not found"; exit 1; }
done
[[ "$period_ns" =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "activity: clk period '$period_ns' is not a number of ns"; exit 1; }
period_ps=$(awk -v ns="$period_ns" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')
header_ps=$(awk '$1 == "H" { print $2; exit }' "$vectors")
[[ "$header_ps" =~ ^[0-9]+$ ]] || { echo "activity: $vectors has no H header"; exit 1; }
if [ $((period_ps * 100)) -gt $((header_ps * 101)) ] || [ $((period_ps * 100)) -lt $((header_ps * 99)) ]; then
  echo "activity: $vectors was generated for a $header_ps ps clock, not $period_ns ns"
  exit 1
fi
mkdir -p "$out/saif"
rm -f "$out"/saif/*.saif "$out"/run.log "$out"/rtl.log "$out"/bench.txt "$out"/activity.txt
echo "activity: $vectors ($header_ps ps header) at clk $period_ns ns"

# Take the window times from the figure marks of the workload vectors
read_mark() {
  awk -v name="$1" '$1 == "X" && $3 == "FIG" && $4 == name { print $2 }' "$vectors"
}
full_start=$(read_mark full_start_ns)
full_end=$(read_mark full_end_ns)
idle_start=$(read_mark idle_start_ns)
idle_end=$(read_mark idle_end_ns)
for value in "$full_start" "$full_end" "$idle_start" "$idle_end"; do
  [[ "$value" =~ ^[0-9]+$ ]] || { echo "activity: the workload vectors lack a window mark"; exit 1; }
done
windows=full:$full_start:$full_end,idle:$idle_start:$idle_end
echo "activity: full load $full_start to $full_end ps, idle $idle_start to $idle_end ps"

# Write cell models from the Liberty functions. The project's own models stand in for the clock gate, which
# Liberty describes by a state table, and for the cells that the RTL instantiates.
kit_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $kit_lib; delete sg13g2_mux2_2 sg13g2_mux4_1 sg13g2_slgcp_1; \
  write_verilog -noattr $out/cells_liberty.v" > "$out/models.log" 2>&1 \
  || { echo "activity: cell models failed, see $out/models.log"; exit 1; }

# Build the netlist and the RTL with the same bench and capture harness
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
memories=("$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
          "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
build() {
  poppy verilate --cc --exe --build --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --top-module spc_tb --Mdir "$1" -o activity \
    -j "$threads" --build-jobs "$threads" "${@:2}" "${memories[@]}" "$PWD/$bench" scripts/activity_main.cpp \
    > "$1.log" 2>&1 && [ -x "$1/activity" ] || { grep -m 5 'Error' "$1.log"; echo "activity: build failed, see $1.log"; exit 1; }
}
echo "activity: building $netlist and the RTL"
build "$out/obj" "$out/cells_liberty.v" tb/cells/*.v "$(realpath "$netlist")"
build "$out/obj_rtl" tb/cells/*.v "${rtl[@]}"

# Run the workload on both. The RTL's activity goes to a folder of its own and is not used.
run() {
  timeout 3600 "$1/activity" +test=workload +verilator+rand+reset+2 +verilator+seed+11 +vectors="$vectors" \
    +period_ns="$period_ns" +activity_windows=$windows +activity_dir="$2" > "$3" 2>&1
}
echo "activity: running the workload"
run "$out/obj" "$out/saif" "$out/run.log"
code=$?
mkdir -p "$out/saif_rtl"
run "$out/obj_rtl" "$out/saif_rtl" "$out/rtl.log"
grep -E '^(FIGURE|activity|BENCH)' "$out/run.log"
[ $code -eq 0 ] || { echo "activity: the netlist run ended with exit $code"; exit 1; }

# The testbench must mark the same windows
for mark in full_start_ns:$full_start full_end_ns:$full_end idle_start_ns:$idle_start idle_end_ns:$idle_end; do
  printed=$(awk -v name="${mark%%:*}" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/run.log")
  expected=$(( (${mark#*:} + 500) / 1000 ))
  [ "$printed" = "$expected" ] || { echo "activity: FIGURE ${mark%%:*} is '$printed', expected $expected"; exit 1; }
done

# Cut each window out of its dumps
for window in full idle; do
  start=${full_start} end=${full_end}
  [ $window = idle ] && start=$idle_start end=$idle_end
  python3 scripts/saif_window.py --raw "$out/saif/${window}_raw.saif" --probe "$out/saif/${window}_probe.saif" \
    --start-ps "$start" --end-ps "$end" --out "$out/saif/$window.saif" || exit 1
done
rm -f "$out"/saif/*_raw.saif "$out"/saif/*_probe.saif "$out"/saif_rtl/*.saif

# Record the bench's verdict on the netlist, and whether the RTL fails the same way in this simulator. The
# windows are kept either way, and the targets check fails the power figures unless the bench passed.
netlist_verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/run.log" | tail -1)
rtl_verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/rtl.log" | tail -1)
if diff -q <(grep '^BENCH' "$out/run.log") <(grep '^BENCH' "$out/rtl.log") > /dev/null; then
  same="the same as the RTL's"
else
  same="unlike the RTL's ($rtl_verdict)"
fi
echo "bench $netlist_verdict, $same, from $vectors at clk $period_ns ns" | tee "$out/bench.txt"
printf 'vectors %s\nclk_period_ns %s\n' "$vectors" "$period_ns" > "$out/activity.txt"
if [ "$netlist_verdict" != "BENCH PASS" ]; then
  echo "activity: the workload run FAILED on the netlist; its windows are kept for the figures"
else
  echo "activity: passed"
fi
echo "activity: wrote $out/saif/full.saif and $out/saif/idle.saif"
