#!/usr/bin/env bash
# Decap site choice and decap count on hand-written layouts

set -u
cd "$(dirname "$0")/../.."

CASES=tests/cases/decap
OUT=${OUT:-build/decap}
LEF=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef
passed=0
failed=0
mkdir -p "$OUT"

# Run a command, then compare its exit status and the given lines of its output with what is expected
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
    if ! grep -qxF -- "$line" "$log"; then
      echo "   missing: $line"
      result=1
    fi
  done
  if [ $result -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $label"
  else
    failed=$((failed + 1))
    echo "FAIL  $label (log in $log)"
  fi
}

sites() {
  local name=$1
  shift
  python3 scripts/decap_sites.py --lef "$LEF/sg13g2_tech.lef" --lef "$LEF/sg13g2_stdcell.lef" \
    --drop "$CASES/VDD.csv:1.2" --drop "$CASES/VSS.csv:0.0" --drop-bucket 1 \
    --cell sg13g2_decap_8:10 --cell sg13g2_decap_4:5 \
    --tcl "$OUT/$name.tcl" --cells "$OUT/$name.txt" --report "$OUT/$name.report" "$@"
}

# Row 0 holds a logic cell at 7.68 um, row 1 (flipped) a routed via at (1.5, 5.68) um over its fill. Of the three
# earlier sites, the one on the logic cell and the one over the via are refused; the rest of the target goes
# onto row 1, whose drop is larger, clear of the via.
expect sites 0 sites sites --def "$CASES/routed.def" --earlier "$CASES/earlier.txt" --target-pf 25 -- \
  "pass 1 (the earlier layout's sites): 3 listed, 1 placed, 10.0 pF" \
  "  pass 1 refused 1: a logic cell stands there (such as D_CELL sg13g2_decap_4 (7.68, 0.00))" \
  "  pass 1 refused 1: routed Metal1 within the spacing (such as D_VIA sg13g2_decap_8 (0.00, 3.78))" \
  "  pass 2 refused 8: routed Metal1 within the spacing (attempts)" \
  "fill cells in the start: 6, taken out: 4" \
  "decap: 3 cells, 30.0 pF (target 25 pF)"
expect sites_placed 0 cat "$OUT/sites.txt" -- \
  "eco2_decap_0 sg13g2_decap_8 0 0 N 1" \
  "eco2_decap_1 sg13g2_decap_8 1920 3780 FS 2" \
  "eco2_decap_2 sg13g2_decap_8 5280 3780 FS 2"

# With no clearance asked, a decap over the via is still refused, since its shapes overlap the via's
expect sites_no_spacing 0 sites sites_no_spacing --def "$CASES/routed.def" --earlier "$CASES/earlier.txt" \
  --target-pf 25 --spacing 0 -- \
  "  pass 1 refused 1: routed Metal1 within the spacing (such as D_VIA sg13g2_decap_8 (0.00, 3.78))"

# A target beyond the free sites is reported with the capacitance reached
expect sites_short 0 sites sites_short --def "$CASES/routed.def" --earlier "$CASES/earlier.txt" --target-pf 100 -- \
  "decap: 5 cells, 45.0 pF (target 100 pF)" \
  "decap_sites: the target of 100 pF is not reached"

expect sites_unknown_via 1 sites sites_unknown_via --def "$CASES/unknown_via.def" --earlier "$CASES/earlier.txt" \
  --target-pf 25 -- \
  "decap_sites: $CASES/unknown_via.def uses vias with Metal1 shapes that no LEF or VIAS section defines: {'Via1_QQ': 1}"

expect sites_no_earlier 1 sites sites_no_earlier --def "$CASES/routed.def" --earlier "$CASES/no_earlier.txt" \
  --target-pf 25 -- \
  "decap_sites: $CASES/no_earlier.txt lists no decap cells"

# The count of decap by master against a target
CELLS="sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179"
expect count 0 python3 scripts/check_decap.py "$CASES/layout.def" --cells "$CELLS" --target-pf 0.12 -- \
  "decap: sg13g2_decap_8: 3 cells, 0.1 pF" \
  "decap: passed, 4 decap cells, 0.1 pF (target 0.12 pF)"
expect count_short 1 python3 scripts/check_decap.py "$CASES/layout.def" --cells "$CELLS" --target-pf 1200 -- \
  "decap: FAILED: 4 decap cells, 0.1 pF, under the target of 1200 pF"
expect count_unknown_master 1 python3 scripts/check_decap.py "$CASES/unknown_master.def" --cells "$CELLS" \
  --target-pf 0.1 -- \
  "decap: FAILED: no capacitance given for sg13g2_decap_16"
expect count_miscounted 1 python3 scripts/check_decap.py "$CASES/miscounted.def" --cells "$CELLS" --target-pf 0.1 -- \
  "decap: FAILED: COMPONENTS declares 7 cells and lists 6"
expect count_no_components 1 python3 scripts/check_decap.py "$CASES/no_components.def" --cells "$CELLS" \
  --target-pf 0.1 -- \
  "decap: FAILED: $CASES/no_components.def has no COMPONENTS section"
expect count_missing 1 python3 scripts/check_decap.py "$OUT/none.def" --cells "$CELLS" --target-pf 0.1 -- \
  "decap: FAILED: cannot read $OUT/none.def: No such file or directory"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
