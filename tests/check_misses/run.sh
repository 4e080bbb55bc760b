#!/usr/bin/env bash
# Own checks against the open items, on hand-written check folders

set -u
cd "$(dirname "$0")/../.."

CASES=tests/cases/check_misses
OUT=${OUT:-build/check_misses}
passed=0
failed=0
rm -rf "$OUT"
mkdir -p "$OUT"

# Copy the listed case into a folder of its own, to be changed by the caller
variant() {
  rm -rf "$OUT/$1"
  cp -r "$CASES/grade" "$OUT/$1"
}

# Run the check and compare its exit status and the given lines with what is expected
expect() {
  local label=$1
  local status=$2
  local pending=$3
  shift 3
  local grades=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    grades+=(--grade "$1")
    shift
  done
  shift
  local log="$OUT/$label.log"
  echo "== $label"
  python3 scripts/check_misses.py --pending "$pending" "${grades[@]}" > "$log" 2>&1
  local actual=$?
  local result=0
  if [ "$actual" -ne "$status" ]; then
    echo "   exit status $actual, expected $status"
    result=1
  fi
  local line
  for line in "$@"; do
    if ! grep -qF -- "$line" "$log"; then
      echo "   missing: $line"
      result=1
    fi
  done
  grep "^Misses: \(passed\|FAILED\)" "$log" | sed 's/^/   /'
  if [ $result -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $label"
  else
    failed=$((failed + 1))
    echo "FAIL  $label (log in $log)"
  fi
}

# Every miss listed, at one grade and at two
expect listed 0 "$CASES/pending" "115=$CASES/grade" -- \
  "check-board             board_reset_6pf         listed      po_clk7_data1 at the slow corner" \
  "check-clock             clock_flop_spread       listed      flop_spread missed in clock_slow.txt" \
  "check-board-settings    board_reset_6pf         listed      setting 2 fails at the slow corner with po_clk 7 pF" \
  "check-targets           clock_flop_spread       listed      flop spread (plan), slow missed" \
  "Misses: passed, 4 misses, each listed in $CASES/pending"
expect two_grades 0 "$CASES/pending" "115=$CASES/grade" "125=$CASES/grade" -- \
  "Misses: passed, 8 misses, each listed in $CASES/pending"

# A miss without its row
expect unlisted 1 "$CASES/pending_short" "115=$CASES/grade" -- \
  "board_reset_6pf         NOT LISTED  po_clk7_data1 at the slow corner" \
  "Misses: FAILED, 2 not listed in $CASES/pending_short"

# A check that failed with no figure behind it takes the check's own key
variant scan_failed
sed -i 's/^check-scan pass/check-scan FAIL/' "$OUT/scan_failed/verdicts.txt"
expect scan_failed 1 "$CASES/pending" "115=$OUT/scan_failed" -- \
  "check-scan              scan_shift              NOT LISTED  failed"

# A board with no PO_DELAY setting has a key of its own, and a line of the table that cannot be read fails
variant no_setting
echo "FAIL: po_clk 8 pF has no setting for data 1..10 pF" >> "$OUT/no_setting/board_settings.txt"
expect no_setting 1 "$CASES/pending" "115=$OUT/no_setting" -- \
  "check-board-settings    board_settings          NOT LISTED  po_clk 8 pF has no setting for data 1..10 pF"
variant bad_settings
echo "FAIL: the table is empty" >> "$OUT/bad_settings/board_settings.txt"
expect bad_settings 1 "$CASES/pending" "115=$OUT/bad_settings" -- \
  "figures unreadable: $OUT/bad_settings/board_settings.txt: cannot read 'FAIL: the table is empty'"

# A check that did not run
variant not_run
sed -i '/^check-decap /d' "$OUT/not_run/verdicts.txt"
expect not_run 1 "$CASES/pending" "115=$OUT/not_run" -- \
  "check-decap             decap                   NOT LISTED  did not run"

# A failed board check whose figures are gone
variant no_board_figures
rm "$OUT"/no_board_figures/board_*.txt
expect no_board_figures 1 "$CASES/pending" "115=$OUT/no_board_figures" -- \
  "check-board             board                   NOT LISTED  figures unreadable: no board figures"

# A target row that names no verdict, and one with no key
variant bad_target
echo "core square                 sides within 10%                    1781 x 1784 um" >> "$OUT/bad_target/targets.txt"
expect bad_target 1 "$CASES/pending" "115=$OUT/bad_target" -- \
  "figures unreadable: $OUT/bad_target/targets.txt: cannot read row"
variant unknown_target
echo "bond wires                  at most 2 mm                        2.5 mm         FAIL    stage.def" \
  >> "$OUT/unknown_target/targets.txt"
expect unknown_target 1 "$CASES/pending" "115=$OUT/unknown_target" -- \
  "no key for target 'bond wires'"

# Verdicts that are missing or cannot be read
variant no_verdicts
rm "$OUT/no_verdicts/verdicts.txt"
expect no_verdicts 1 "$CASES/pending" "115=$OUT/no_verdicts" -- \
  "Misses: FAILED, 115:"
variant bad_verdict
echo "check-scan maybe" >> "$OUT/bad_verdict/verdicts.txt"
expect bad_verdict 1 "$CASES/pending" "115=$OUT/bad_verdict" -- \
  "cannot read 'check-scan maybe'"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
