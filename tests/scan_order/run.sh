#!/usr/bin/env bash
# Synchroniser rule of the scan chains on hand-written DEFs and netlists

set -u
cd "$(dirname "$0")/../.."

CASES=tests/cases/scan_order
OUT=${OUT:-build/scan_order}
passed=0
failed=0
mkdir -p "$OUT"

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $2"
  else
    failed=$((failed + 1))
    echo "FAIL  $2 (log in $3)"
  fi
}

# Compare a finished run's exit status and the given lines with what is expected
judge() {
  local label=$1
  local status=$2
  local actual=$3
  shift 3
  local log="$OUT/$label.log"
  local result=0
  if [ "$actual" -ne "$status" ]; then
    echo "   exit status $actual, expected $status"
    result=1
  fi
  local line
  for line in "$@"; do
    if ! grep -qxF -- "$line" "$log"; then
      echo "   missing: $line"
      result=1
    fi
  done
  grep "FAIL\|passed" "$log" | sed 's/^/   /'
  record $result "$label" "$log"
}

# Run the placed DEF rule alone
placed() {
  local label=$1
  local status=$2
  shift 2
  echo "== placed $label"
  python3 scripts/check_floorplan.py --only synchronisers --def "$CASES/$label.def" > "$OUT/$label.log" 2>&1
  judge "$label" "$status" $? "$@"
}

# Trace the chains of a netlist
netlist() {
  local label=$1
  local status=$2
  shift 2
  echo "== netlist $label"
  python3 scripts/scan_chains.py "$CASES/$label.v" --out "$OUT/$label.txt" > "$OUT/$label.log" 2>&1
  judge "$label" "$status" $? "$@"
}

placed good 0 \
  "  ok    u_core.u_clk_rst.u_sync_rst_ph.stage1\$_DFF_PP0_ Q drives u_core.u_clk_rst.u_sync_rst_ph.q\$_DFF_PP0_ D and SCD only" \
  "  ok    u_core.u_ph_rx.u_sync_rd.stage1[0]\$_DFF_PP0_ Q drives u_core.u_ph_rx.u_sync_rd.q[0]\$_DFF_PP0_ D and SCD only" \
  "  ok    u_core.u_ph_rx.u_sync_rd.stage1[1]\$_DFF_PP0_ Q drives u_core.u_ph_rx.u_sync_rd.q[1]\$_DFF_PP0_ D only" \
  "Synchroniser check passed"

placed bad 1 \
  "  FAIL  u_core.u_clk_rst.u_sync_rst_ph.stage1\$_DFF_PP0_ Q also drives scan_lockup_2 D, outside D and SCD of u_core.u_clk_rst.u_sync_rst_ph.q\$_DFF_PP0_" \
  "  FAIL  u_core.u_clk_rst.u_sync_rst_ph.stage1\$_DFF_PP0_ Q also drives u_core.u_clk_rst.u_sync_rst_ph.q\$_DFF_PP0_ RESET_B, outside D and SCD of u_core.u_clk_rst.u_sync_rst_ph.q\$_DFF_PP0_" \
  "  FAIL  u_core.u_ph_rx.u_sync_rd.stage1[0]\$_DFF_PP0_ Q also drives u_pads.u_pad_n_scan_out1 c2p, outside D and SCD of u_core.u_ph_rx.u_sync_rd.q[0]\$_DFF_PP0_" \
  "  FAIL  u_core.u_ph_rx.u_sync_rd.stage1[1]\$_DFF_PP0_ Q also drives u_core.u_ph_rx.u_sync_rd.stage1[0]\$_DFF_PP0_ SCD, outside D and SCD of u_core.u_ph_rx.u_sync_rd.q[1]\$_DFF_PP0_" \
  "  FAIL  u_core.u_spi.u_sync_ack.stage1\$_DFF_PN0_ Q does not reach D of u_core.u_spi.u_sync_ack.q\$_DFF_PN0_" \
  "Synchroniser check FAILED: 5 findings"

placed lone_stage 1 \
  "  FAIL  u_core.u_spi.u_sync_req.stage1\$_DFF_PP0_ has no second stage u_core.u_spi.u_sync_req.q" \
  "Synchroniser check FAILED: 1 findings"

placed no_synchroniser 1 \
  "  FAIL  synchroniser first stages found in the DEF" \
  "Synchroniser check FAILED: 1 findings"

netlist good_chains 0 \
  "scan chains: 2 synchroniser first stages, 0 findings on their loads"

netlist bad_chains 1 \
  "scan chains: u_core.u_clk_rst.u_sync_rst_ph.stage1\$_DFF_PP0_ Q also drives scan_lockup_2 D, outside D and SCD of u_core.u_clk_rst.u_sync_rst_ph.q\$_DFF_PP0_" \
  "scan chains: u_core.u_clk_rst.u_sync_rst_ph.stage1\$_DFF_PP0_ Q also drives u_core.u_clk_rst.u_sync_rst_ph.q\$_DFF_PP0_ RESET_B, outside D and SCD of u_core.u_clk_rst.u_sync_rst_ph.q\$_DFF_PP0_" \
  "scan chains: u_core.u_ph_rx.u_sync_rd.stage1[0]\$_DFF_PP0_ Q also drives u_pads.u_pad_n_scan_out1 c2p, outside D and SCD of u_core.u_ph_rx.u_sync_rd.q[0]\$_DFF_PP0_" \
  "scan chains: u_core.u_spi.u_sync_ack.stage1\$_DFF_PN0_ Q does not reach D of u_core.u_spi.u_sync_ack.q\$_DFF_PN0_" \
  "scan chains: FAILED: 4 synchroniser findings"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
