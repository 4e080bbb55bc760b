#!/usr/bin/env bash
# Power breakdown script on hand-written per-instance files: it accepts the good pair and rejects the bad ones

set -u
cd "$(dirname "$0")/../.."

OUT=${OUT:-build/power_breakdown}
CASES=tests/cases/power_breakdown
passed=0
failed=0
rm -rf "$OUT"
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

# Run the script and compare its exit status and the given lines, as regular expressions, with what is expected.
# A line FILE:REGEX is looked for in FILE instead of the log; !FILE asks that FILE does not exist.
expect() {
  local label=$1
  local status=$2
  shift 2
  local arguments=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    arguments+=("$1")
    shift
  done
  shift
  local log="$OUT/$label.log"
  echo "== $label"
  python3 scripts/power_breakdown.py "${arguments[@]}" > "$log" 2>&1
  local actual=$?
  local result=0
  if [ "$actual" -ne "$status" ]; then
    echo "   exit status $actual, expected $status"
    result=1
  fi
  local line file
  for line in "$@"; do
    file=$log
    if [[ $line == !* ]]; then
      if [ -e "${line#!}" ]; then echo "   should not exist: ${line#!}"; result=1; fi
      continue
    fi
    if [[ $line == "$OUT"/*:* ]]; then
      file=${line%%:*}
      line=${line#*:}
    fi
    if ! grep -qE -- "$line" "$file" 2>/dev/null; then
      echo "   missing in $file: $line"
      result=1
    fi
  done
  grep -E "^Breakdown: (FAILED|.*window)" "$log" | head -3 | sed 's/^/   /'
  record $result "$label" "$log"
}

# Both windows, checked against report_power's groups and the power check's figures
expect good 0 --instances $CASES/good_full.txt $CASES/good_idle.txt --figures "$OUT/good_{window}.txt" \
  --rst "$OUT/good.rst" --check-figures "$CASES/figures_{window}.txt" -- \
  "^Breakdown: full window, standard cells 0.178 mW \(report_power 0.178\), total 0.913 mW" \
  "^Breakdown: idle window, standard cells 0.115 mW \(report_power 0.115\), total 0.845 mW" \
  "$OUT/good_full.txt:^group_clock_tree_mw 0.100002$" \
  "$OUT/good_full.txt:^group_clock_gates_mw 0.011001$" \
  "$OUT/good_full.txt:^group_flops_mw 0.053002$" \
  "$OUT/good_full.txt:^group_combinational_mw 0.014001$" \
  "$OUT/good_full.txt:^group_standard_cell_mw 0.178006$" \
  "$OUT/good_full.txt:^unit_u_core.u_seq_combinational_mw 0.007000$" \
  "$OUT/good_full.txt:^unit_u_core.u_map_clock_mw 0.011001$" \
  "$OUT/good_full.txt:^unit_u_core.u_map_combinational_mw 0.004000$" \
  "$OUT/good_full.txt:^unit_layout-added_total_mw 0.003001$" \
  "$OUT/good_full.txt:^unit_clock_tree_unassigned_total_mw 0.100002$" \
  "$OUT/good_full.txt:^top_1 u_pads.u_pad_e_po_clk " \
  "$OUT/good_idle.txt:^flop_clock_pin_internal_estimate_mw 0.010000$" \
  "$OUT/good.rst:^Standard cells +0.104 +0.074 +0.000 +0.178 +0.055 +0.060 +0.000 +0.115$"

# A file cut short, a line that does not read, instances that miss report_power's total, a missing file, and
# figures of the power check that do not match; none may leave tables behind
expect truncated 1 --instances $CASES/truncated.txt --figures "$OUT/truncated_{window}.txt" \
  --rst "$OUT/truncated.rst" -- \
  "^Breakdown: FAILED: .*truncated.txt: no end line, the file is incomplete$" \
  "!$OUT/truncated_full.txt" "!$OUT/truncated.rst"
expect bad-number 1 --instances $CASES/bad_number.txt --figures "$OUT/bad_number_{window}.txt" -- \
  "^Breakdown: FAILED: .*bad_number.txt:28: cannot read the line" "!$OUT/bad_number_full.txt"
expect mismatch 1 --instances $CASES/mismatch.txt --figures "$OUT/mismatch_{window}.txt" -- \
  "^Breakdown: FAILED: full window: the instances' total come to 9.401287e-04 W, report_power's Total to 9.131278e-04 W, more than 0.5% apart" \
  "instances' standard cells come to" "!$OUT/mismatch_full.txt"
expect missing 1 --instances $CASES/good_full.txt $CASES/no_such_file.txt --figures "$OUT/missing_{window}.txt" -- \
  "^Breakdown: FAILED: .*no_such_file.txt: no such per-instance file" "!$OUT/missing_full.txt"
expect other-figures 1 --instances $CASES/good_full.txt --figures "$OUT/other_{window}.txt" \
  --check-figures "$CASES/figures_idle.txt" -- \
  "^Breakdown: FAILED: full window: the instances' standard cells come to 1.780058e-01 mW, standard_cell_mw of .*figures_idle.txt to 1.150060e-01 mW"

echo "power breakdown: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
