#!/usr/bin/env bash
# Scan shift simulation in poppy

set -u
cd "$(dirname "$0")/.."

netlist=${1:-}
chains=${2:-}
out=${3:-build/checks/scan}
[ -f "$netlist" ] || { echo "scan: netlist '$netlist' not found"; exit 1; }
[ -f "$chains" ] || { echo "scan: chain list '$chains' not found"; exit 1; }
mkdir -p "$out"

# Expected length and polarity of each chain
arguments=()
for chain in 0 1 2; do
  line=$(grep "^chain $chain " "$chains")
  length=$(echo "$line" | awk '{ for (i = 1; i < NF; i++) if ($i == "length") print $(i + 1) }')
  inverted=$(echo "$line" | awk '{ for (i = 1; i < NF; i++) if ($i == "inverted") print $(i + 1) }')
  [[ "$length" =~ ^[0-9]+$ ]] && [[ "$inverted" =~ ^[01]$ ]] || { echo "scan: chain $chain unreadable in $chains"; exit 1; }
  arguments+=("+length$chain=$length" "+inverted$chain=$inverted")
done

# Kit cell models run from X without their specify blocks
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
printf '%s\n' "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" "$netlist" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/scan/scan_tb.sv > "$out/sources.f"

# Simulate
log=$out/shift.log
echo "scan: shifting through $netlist, log $log"
timeout 1200 poppy sim -f "$out/sources.f" -nospecify --top scan_tb --seed 1 --threads 1 "${arguments[@]}" \
  > "$log" 2>&1
code=$?
grep -E '^(scan|SCAN)' "$log"

# Judge
if [ $code -ne 0 ] || [ "$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -1)" != "SCAN PASS" ] || grep -q '^SCAN FAIL' "$log"; then
  echo "scan: FAILED (exit $code)"
  grep -m 5 'error' "$log"
  exit 1
fi
echo "scan: passed"
