#!/usr/bin/env bash
# Levels check on the real files and on bad copies

set -u
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}
work=build/levels
rm -rf "$work"
mkdir -p "$work"
failed=0

expect() {
  local want=$1 label=$2
  shift 2
  "$python" tests/levels/check_levels.py "$@" > "$work/last.log" 2>&1
  local code=$?
  if { [ "$want" = pass ] && [ $code -eq 0 ]; } || { [ "$want" = fail ] && [ $code -ne 0 ]; }; then
    echo "ok    $want: $label"
  else
    echo "WRONG expected $want: $label"
    sed 's/^/      /' "$work/last.log"
    failed=$((failed + 1))
  fi
  grep '^FAIL' "$work/last.log" | head -3 | sed 's/^/      /'
}

# Like expect fail, and the failure must name the given text
expect_fail_naming() {
  local text=$1 label=$2
  shift 2
  "$python" tests/levels/check_levels.py "$@" > "$work/last.log" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep '^FAIL' "$work/last.log" | grep -q -F -- "$text"; then
    echo "ok    fail: $label"
  else
    echo "WRONG expected fail naming '$text': $label"
    sed 's/^/      /' "$work/last.log"
    failed=$((failed + 1))
  fi
  grep '^FAIL' "$work/last.log" | head -3 | sed 's/^/      /'
}

expect pass "the real files"

# The sign-off configuration with a changed table, a changed grade key value, a dropped line
sed 's/^patience = 2$/patience = 3/' signoff/spc_fast.toml > "$work/patience.toml"
expect fail "spc_fast.toml with patience 3" --fast-toml "$work/patience.toml"
sed 's/^max = 13.0$/max = 14.0/' signoff/spc_fast.toml > "$work/goal.toml"
expect fail "spc_fast.toml with a looser power goal" --fast-toml "$work/goal.toml"
sed 's/^clk_period_ns = "8.000"$/clk_period_ns = "8.696"/' signoff/spc_fast.toml > "$work/period.toml"
expect fail "spc_fast.toml at 8.696 ns" --fast-toml "$work/period.toml"
sed 's/^design = "design_fast.json"$/design = "design.json"/' signoff/spc_fast.toml > "$work/design.toml"
expect fail "spc_fast.toml naming design.json" --fast-toml "$work/design.toml"
grep -v 'verilator+seed+44' signoff/spc_fast.toml > "$work/dropped.toml"
expect fail "spc_fast.toml without one extra run" --fast-toml "$work/dropped.toml"

# Extra benches still on 115 MHz vectors, a 125 MHz vector file that is missing, and extra vectors whose header or
# generated-file line is for another clock or interval
sed 's#+vectors=tests/cases/power_125mhz/rx_wake.vec#+vectors=tests/cases/power/rx_wake.vec#' signoff/spc_fast.toml \
  > "$work/extra_old.toml"
expect_fail_naming "tests/cases/power/rx_wake.vec" "spc_fast.toml with rx_wake on the 115 MHz vectors" \
  --fast-toml "$work/extra_old.toml"
sed 's# +vectors=tests/cases/bench_125mhz/po_delay.vec##' signoff/spc_fast.toml > "$work/probe_default.toml"
expect_fail_naming "+test=po_delay +verilator" \
  "spc_fast.toml with the probe run po_delay on the bench's default vectors" --fast-toml "$work/probe_default.toml"
sed 's#/model_clamp.vec#/model_clamp_lost.vec#' signoff/spc.toml > "$work/lost_base.toml"
sed 's#/model_clamp.vec#/model_clamp_lost.vec#' signoff/spc_fast.toml > "$work/lost_fast.toml"
expect_fail_naming "tests/cases/limits_125mhz/model_clamp_lost.vec does not exist" \
  "spc_fast.toml naming a 125 MHz vector file that does not exist" \
  --base-toml "$work/lost_base.toml" --fast-toml "$work/lost_fast.toml"
expect_fail_naming "power_125mhz/csr_traffic.vec: generated-file line" \
  "the real files, claimed for frames every 10,000 ns" --interval-ns 10000
sed 's#cases/\(power\|limits\)_125mhz/#cases/\1/#' signoff/spc_fast.toml > "$work/no_suffix.toml"
expect_fail_naming "tests/cases/power/csr_traffic.vec: header ['H', '8696'" \
  "spc_fast.toml with the 115 MHz extra vectors, judged with no folder suffix" \
  --fast-toml "$work/no_suffix.toml" --suffix ""

# The design file with the old vectors, another clock changed, a run dropped, the data folder unchanged
sed 's#+vectors=tests/cases/bench_125mhz/workload.vec#+vectors=tests/cases/bench/workload.vec#' design_fast.json \
  > "$work/old_vectors.json"
expect fail "design_fast.json with the 115 MHz workload vectors" --fast-design "$work/old_vectors.json"
"$python" - "$work" <<'PY'
import json, sys
work = sys.argv[1]
design = json.load(open("design_fast.json"))
changed = json.loads(json.dumps(design))
changed["clocks"][1]["period_ns"] = 16.0
json.dump(changed, open(work + "/ph_clk.json", "w"), indent=2)
changed = json.loads(json.dumps(design))
changed["bench"]["plusargs"].pop()
json.dump(changed, open(work + "/dropped.json", "w"), indent=2)
changed = json.loads(json.dumps(design))
changed["bench"]["data"] = ["tests/cases/bench"]
json.dump(changed, open(work + "/data.json", "w"), indent=2)
changed = json.loads(json.dumps(design))
changed["bench"]["seconds"] = 60
json.dump(changed, open(work + "/seconds.json", "w"), indent=2)
PY
expect fail "design_fast.json with ph_clk at 16 ns" --fast-design "$work/ph_clk.json"
expect fail "design_fast.json without the po_delay run" --fast-design "$work/dropped.json"
expect fail "design_fast.json with the 115 MHz data folder" --fast-design "$work/data.json"
expect fail "design_fast.json with 60 bench seconds" --fast-design "$work/seconds.json"

if [ $failed -eq 0 ]; then
  echo "levels: all cases as expected"
else
  echo "levels: $failed cases not as expected"
fi
[ $failed -eq 0 ]
