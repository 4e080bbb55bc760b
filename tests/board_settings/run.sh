#!/usr/bin/env bash
# PO_DELAY derivation and board settings check

set -u
cd "$(dirname "$0")/../.."

OUT=${OUT:-build/board_settings}
MODEL=$OUT/model
passed=0
failed=0
rm -rf "$OUT"
mkdir -p "$MODEL"

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $2"
  else
    failed=$((failed + 1))
    echo "FAIL  $2 (log in $3)"
  fi
}

# Run a command and compare its exit status and the given lines, as regular expressions, with what is expected
expect() {
  local label=$1
  local status=$2
  shift 2
  local command=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    command+=("$1")
    shift
  done
  shift
  local log="$OUT/$label.log"
  echo "== $label"
  "${command[@]}" > "$log" 2>&1
  local actual=$?
  local result=0
  if [ "$actual" -ne "$status" ]; then
    echo "   exit status $actual, expected $status"
    result=1
  fi
  local line
  for line in "$@"; do
    if ! grep -qE "$line" "$log"; then
      echo "   missing: $line"
      result=1
    fi
  done
  grep -E "FAILED|passed" "$log" | head -3 | sed 's/^/   /'
  record $result "$label" "$log"
}

# Derivation from the Liberty tables, which also writes the model's figures for the check below
expect budget 1 python3 scripts/po_link_budget.py --out "$OUT/budget.txt" --figures "$MODEL" -- \
  "^Boards \(po_clk load x lightest x heaviest data load\): 550, 550 with a setting, 0 without$" \
  "^FAIL: setting 2 fails at the slow corner with po_clk 7 pF and data 1 pF" \
  "^Budget: FAILED, 2 failures of PO_DELAY with settings 0..7"

expect budget_within_4pf 0 python3 scripts/po_link_budget.py --out "$OUT/budget_4pf.txt" --matched-pf 4 -- \
  "^Boards .*: 550, 550 with a setting, 0 without$" \
  "^Wrote $OUT/budget_4pf.txt$"

expect budget_short_range 1 python3 scripts/po_link_budget.py --out "$OUT/budget_short.txt" --matched-pf 4 \
  --settings 2..4 -- \
  "^FAIL: po_clk 9 pF has no setting for data 1..1," \
  "^FAIL: po_clk 10 pF has no setting for data 1..1," \
  "^Budget: FAILED, 4 failures of PO_DELAY with settings 2..4"

# The check on the model's figures
check() {
  python3 scripts/board_settings.py --figures "$1/board_settings_{corner}.txt" "${@:2}"
}

expect model 1 check "$MODEL" -- \
  "^FAIL: setting 2 fails at the slow corner with po_clk 7 pF and data 1 pF" \
  "^Board settings: FAILED, 2 failures with settings 0..7$"

expect model_within_4pf 0 check "$MODEL" --matched-pf 4 -- \
  "^Board settings: passed, every board has a setting in 0..7 and setting 2 meets every board within 4 pF$"

expect model_short_range 1 check "$MODEL" --matched-pf 4 --settings 2..4 -- \
  "^FAIL: po_clk 9 pF has no setting for data 1..1," \
  "^Board settings: FAILED, 4 failures with settings 2..4$"

expect model_without_reset 1 check "$MODEL" --matched-pf 4 --settings 4..7 -- \
  "^FAIL: the reset setting 2 lies outside the settings 4..7$"

# Damaged figures files, each a copy of the model's with one fault
damage() {
  local label=$1
  shift
  mkdir -p "$OUT/$label"
  cp "$MODEL"/board_settings_*.txt "$OUT/$label/"
  "$@" "$OUT/$label/board_settings_typ.txt"
}

damage missing rm
expect missing 1 check "$OUT/missing" --matched-pf 4 -- \
  "FAILED: $OUT/missing/board_settings_typ.txt: no figures file for the typ corner"

damage cut sed -i '700,$d'
expect cut 1 check "$OUT/cut" --matched-pf 4 -- \
  "FAILED: $OUT/cut/board_settings_typ.txt: no end line, the run stopped early"

damage short sed -i -e '/^figure 5 /d' -e 's/^end .*/end 700/'
expect short 1 check "$OUT/short" --matched-pf 4 -- \
  "FAILED: typ: 100 of 800 figures missing \(setting/po_clk pF/data pF: 5/1/1,"

damage miscounted sed -i '/^figure 5 4 4 /d'
expect miscounted 1 check "$OUT/miscounted" --matched-pf 4 -- \
  "FAILED: $OUT/miscounted/board_settings_typ.txt: the end line counts 800 figures, the file has 799"

damage garbled sed -i 's/^figure 2 3 3 \(.*\) \([^ ]*\)$/figure 2 3 3 \1 nan/'
expect garbled 1 check "$OUT/garbled" --matched-pf 4 -- \
  "FAILED: $OUT/garbled/board_settings_typ.txt:[0-9]+: slack is not a time in ns"

damage unknown sed -i '3a Error: timer stopped'
expect unknown 1 check "$OUT/unknown" --matched-pf 4 -- \
  "FAILED: $OUT/unknown/board_settings_typ.txt:4: cannot read 'Error: timer stopped'"

damage no_case_analysis sed -i 's/^case_analysis on/case_analysis off/'
expect no_case_analysis 1 check "$OUT/no_case_analysis" --matched-pf 4 -- \
  "written without case analysis on the delay select"

damage wrong_corner sed -i 's/^corner typ/corner fast/'
expect wrong_corner 1 check "$OUT/wrong_corner" --matched-pf 4 -- \
  "figures of the fast corner, expected typ"

# A setting that times like its neighbour, as when the case analysis did not reach the multiplexers
damage same_setting sed -i -e '/^figure 4 /d' -e 's/^figure 3 \(.*\)/figure 3 \1\nfigure 4 \1/'
expect same_setting 1 check "$OUT/same_setting" --matched-pf 4 -- \
  "FAILED: typ: setting 4 does not move po_clk later than setting 3 at 1/1 pF"

# A data load that never reached the timer
damage same_load sed -i 's/^\(figure [0-9]* [0-9]*\) 10 \(.*\)/\1 10x \2/; s/^\(figure [0-9]* [0-9]*\) 1 \(.*\)/&\n\1 10 \2/; /^figure [0-9]* [0-9]* 10x /d'
expect same_load 1 check "$OUT/same_load" --matched-pf 4 -- \
  "FAILED: typ: setup slack at setting 0, po_clk 1 pF does not fall from 1 to 10 pF of data load"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
