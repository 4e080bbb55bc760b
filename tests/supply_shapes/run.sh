#!/usr/bin/env bash
# Supply-shape comparison (make ring-check) on hand-written DEFs, each with the verdict and lines it must give

set -u
cd "$(dirname "$0")/../.."

CASES=tests/cases/supply_shapes
OUT=${OUT:-build/supply_shapes}
passed=0
failed=0
rm -rf "$OUT"
mkdir -p "$OUT"

# expect LABEL STATUS SECOND [LAYER...] -- LINE...: the comparison of ref.def with SECOND on the layers given
# (TopMetal1 and TopMetal2 when none are), its exit status and lines that its output must hold
expect() {
  local label=$1 status=$2 second=$3
  shift 3
  local layers=()
  while [ "$1" != "--" ]; do
    layers+=("$1")
    shift
  done
  shift
  [ ${#layers[@]} -eq 0 ] && layers=(TopMetal1 TopMetal2)
  local log="$OUT/$label.log"
  python3 scripts/compare_supply_shapes.py "$CASES/ref.def" "$second" --nets VDD VSS --layers "${layers[@]}" \
    > "$log" 2>&1
  local actual=$?
  local result=0
  if [ "$actual" -ne "$status" ]; then
    echo "  exit $actual, expected $status"
    result=1
  fi
  local line
  for line in "$@"; do
    if ! grep -qF -- "$line" "$log"; then
      echo "  missing line: $line"
      result=1
    fi
  done
  if [ "$result" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $label"
  else
    failed=$((failed + 1))
    echo "FAIL  $label (log in $log)"
  fi
}

# The same shapes in another order, and a Metal1 line that is not compared
expect reordered 0 "$CASES/reordered.def" -- "VDD: 3 and 3 items" "supply shapes: equal"
expect itself 0 "$CASES/ref.def" -- "supply shapes: equal"
# VDD's TopMetal2 side 2 um lower
expect moved 1 "$CASES/moved.def" -- \
  "first only:  TopMetal2 10000 + SHAPE RING ( 5000 5000 ) ( 95000 5000 )" \
  "second only: TopMetal2 10000 + SHAPE RING ( 5000 3000 ) ( 95000 3000 )" "supply shapes: DIFFER"
# A shape drawn twice counts twice
expect doubled 1 "$CASES/doubled.def" -- "VSS: 2 and 3 items" "supply shapes: DIFFER"
# What cannot be compared fails with 2
expect no_section 2 "$CASES/no_section.def" -- "cannot compare" "has no SPECIALNETS section"
expect no_vss 2 "$CASES/no_vss.def" -- "cannot compare" "has no special net VSS"
expect unread_line 2 "$CASES/unread_line.def" -- "cannot compare" "line of VDD not read"
expect no_shapes 2 "$CASES/ref.def" Metal9 -- "cannot compare" "has no shape on Metal9"
expect missing_file 2 "$CASES/missing.def" -- "cannot compare: no file"

echo "supply_shapes: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
