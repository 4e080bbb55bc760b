#!/usr/bin/env bash
# TopMetal2 space check (rule TM2.bR) on generated GDS cases, each with the verdict and markers it must give

set -u
cd "$(dirname "$0")/../.."

OUT=${OUT:-build/tm2_space}
PYTHON=${PYTHON:-python3}
passed=0
failed=0
rm -rf "$OUT"
mkdir -p "$OUT"

if ! "$PYTHON" tests/cases/tm2_space/make_cases.py "$OUT/cases" > "$OUT/make_cases.log" 2>&1; then
  cat "$OUT/make_cases.log"
  echo "tm2_space: the cases could not be written"
  exit 1
fi

# expect LABEL STATUS GDS [TOP] -- LINE...: the check's exit status and lines that its output must hold
expect() {
  local label=$1 status=$2 gds=$3
  shift 3
  local top=t
  if [ "$1" != "--" ]; then
    top=$1
    shift
  fi
  shift
  local log="$OUT/$label.log"
  "$PYTHON" scripts/check_tm2_space.py "$gds" --top "$top" > "$log" 2>&1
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

C=$OUT/cases
expect wide_3um 1 "$C/wide_3um.gds" -- "marker TM2.bR at (100.00, 11.50) um: space 3.000 um over 200.00 um" \
  "TM2.bR: 1 marker(s): FAIL"
expect wide_5um 0 "$C/wide_5um.gds" -- "TM2.bR: 0 marker(s): PASS"
expect wide_4p99um 1 "$C/wide_4p99um.gds" -- "space 4.990 um over 200.00 um" "TM2.bR: 1 marker(s): FAIL"
expect width_5um 0 "$C/width_5um.gds" -- "0 wide parts" "TM2.bR: 0 marker(s): PASS"
expect width_5p01um 1 "$C/width_5p01um.gds" -- "2 wide parts" "TM2.bR: 1 marker(s): FAIL"
expect wide_beside_narrow 1 "$C/wide_beside_narrow.gds" -- "1 wide parts" "TM2.bR: 1 marker(s): FAIL"
expect narrow_3um 0 "$C/narrow_3um.gds" -- "TM2.bR: 0 marker(s): PASS"
expect run_50um 0 "$C/run_50um.gds" -- "TM2.bR: 0 marker(s): PASS"
expect run_51um 1 "$C/run_51um.gds" -- "marker TM2.bR at (74.50, 11.50) um" "TM2.bR: 1 marker(s): FAIL"
expect fill_beside 0 "$C/fill_beside.gds" -- "1 merged shapes" "TM2.bR: 0 marker(s): PASS"
expect hierarchy_3um 1 "$C/hierarchy_3um.gds" -- "TM2.bR: 1 marker(s): FAIL"
# A check that cannot run fails with 2 and says why
expect no_tm2 2 "$C/no_tm2.gds" -- "cannot run"
expect missing_file 2 "$C/missing.gds" -- "cannot run: no file"
expect wrong_top 2 "$C/wide_3um.gds" spc_chip -- "cannot run" "has no cell spc_chip"
expect not_gds 2 tests/tm2_space/run.sh -- "cannot run" "not readable as GDS"

echo "tm2_space: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
