#!/usr/bin/env bash
# Routing layer check on hand-written DEFs

set -u
cd "$(dirname "$0")/../.."

CASES=tests/cases/top_layer
OUT=${OUT:-build/top_layer}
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

# Run the check and compare its exit status and the given lines with what is expected
expect() {
  local label=$1
  local status=$2
  local def=$3
  shift 3
  local options=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    options+=("$1")
    shift
  done
  shift
  local log="$OUT/$label.log"
  echo "== $label"
  python3 scripts/check_top_layer.py "${options[@]}" "$CASES/$def" > "$log" 2>&1
  local actual=$?
  local result=0
  if [ "$actual" -ne "$status" ]; then
    echo "   exit status $actual, expected $status"
    result=1
  fi
  local line
  for line in "$@"; do
    if ! grep -qxF "$line" "$log"; then
      echo "   missing: $line"
      result=1
    fi
  done
  grep "FAILED\|passed" "$log" | sed 's/^/   /'
  record $result "$label" "$log"
}

expect good 0 good.def -- \
  "top layer: passed, no signal or clock wiring above Metal5"

expect bad 1 bad.def -- \
  "top layer: regular net u_core.far_a on TopMetal1: 1 (wire)" \
  "top layer: regular net u_core.far_b on TopMetal1: 1 (via TopVia1EWNS)" \
  "top layer: regular net u_core.far_c on TopMetal1: 1 (via via5_6_2200_440_1_2_840_840)" \
  "top layer: special net irq on TopMetal1: 1 (wire)" \
  "top layer: FAILED: 4 signal or clock nets routed above Metal5"

expect good_below_metal4 1 good.def --top-layer Metal4 -- \
  "top layer: regular net clk_leaf on Metal5: 1 (wire)" \
  "top layer: regular net clk_leaf on Metal5: 2 (via Via4_YX)" \
  "top layer: FAILED: 1 signal or clock net routed above Metal4"

expect unreadable 1 unreadable.def -- \
  "top layer: FAILED: line 46: cannot read 'Metal4' in net clk_core"

expect no_nets 1 no_nets.def -- \
  "top layer: FAILED: $CASES/no_nets.def has 0 NETS sections, not one"

expect unrouted 1 unrouted.def -- \
  "top layer: FAILED: no routed wire in NETS"

expect missing_lef 1 good.def --lef "$OUT/none.lef" -- \
  "top layer: FAILED: LEF $OUT/none.lef not found"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
