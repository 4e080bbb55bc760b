#!/usr/bin/env bash
# Four-state reset simulation in poppy

set -u
cd "$(dirname "$0")/.."

kind=${1:-}
netlist=${2:-}
name=${3:-$kind}
out=${RESET4_DIR:-build/checks/reset4}
rtl_dir=${RESET4_RTL_DIR:-.}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$out"

# Collect the sources
list=$out/$name.f
case "$kind" in
  rtl)
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
      | sed "s|^|$rtl_dir/|" > "$list" || { echo "reset4: design.json unreadable"; exit 1; }
    ls tb/cells/*.v >> "$list"
    options=()
    ;;
  # Kit cell models run from X without their specify blocks
  netlist)
    [ -f "$netlist" ] || { echo "reset4: netlist '$netlist' not found"; exit 1; }
    printf '%s\n' "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
      "$kit/sg13g2_io/verilog/sg13g2_io.v" "$netlist" > "$list"
    options=(-nospecify)
    ;;
  *)
    echo "usage: tools/reset4.sh rtl | netlist FILE [NAME]"
    exit 1
    ;;
esac
printf '%s\n' "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/reset4/reset4_tb.sv >> "$list"
while read -r file; do
  [ -f "$file" ] || { echo "reset4: source $file not found"; exit 1; }
done < "$list"

# Simulate
log=$out/$name.log
echo "reset4: $name, $(wc -l < "$list") sources, log $log"
timeout 600 poppy sim -f "$list" "${options[@]}" --top reset4_tb --seed 1 --threads 1 > "$log" 2>&1
code=$?
grep -E '^(reset4|RESET4)' "$log"

# Judge
if [ $code -ne 0 ] || [ "$(grep -E '^RESET4 (PASS|FAIL)' "$log" | tail -1)" != "RESET4 PASS" ] \
   || grep -q -E '^RESET4 FAIL|error:' "$log"; then
  echo "reset4: $name FAILED (exit $code)"
  grep -m 5 'error' "$log"
  exit 1
fi
echo "reset4: $name passed"
