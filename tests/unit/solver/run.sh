#!/bin/bash
# Solver unit tests
set -u
cd "$(dirname "$0")/../../.."

OUT=build/solver
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL="rtl/seq_ctrl.sv rtl/work_rf.sv rtl/solver_mux4.sv rtl/mac_lane.sv rtl/recip_unit.sv rtl/sram_64x64.sv rtl/icg.sv"
CELLS="tb/cells/sg13g2_slgcp_1.v tests/unit/solver/sg13g2_mux4_1.v"
SRAM_MODELS="$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
VERILATOR="verilator --binary --timing -j 3 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN"
SCRIPTS="basic random1 random2 random3 index travel invalid singular clamp overrun reset host toggle loadstop"
passed=0
failed=0

record() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# Run a bench and pass it only on its own PASS line
bench() {
  local name=$1
  shift
  if timeout 600 "$@" > "$OUT/logs/$name.log" 2>&1 && grep -q "^PASS" "$OUT/logs/$name.log" &&
     ! grep -q -E "^(FAIL|ERROR)" "$OUT/logs/$name.log"; then
    grep -E "latency|busy|held|pivots|quiet|load start|overrun pulses" "$OUT/logs/$name.log"
    record pass "$name"
  else
    grep -E "^(FAIL|ERROR)" "$OUT/logs/$name.log" | head -5
    record fail "$name (log $OUT/logs/$name.log)"
  fi
}

mkdir -p "$OUT/logs"

echo "== model self-test"
if python3 tests/unit/solver/model_selftest.py > "$OUT/logs/model_selftest.log" 2>&1; then
  tail -1 "$OUT/logs/model_selftest.log"
  record pass "model self-test"
else
  grep FAIL "$OUT/logs/model_selftest.log"
  record fail "model self-test (log $OUT/logs/model_selftest.log)"
fi

echo "== vectors from the model"
if ! python3 tests/unit/solver/gen_vectors.py --out "$OUT/vectors"; then
  record fail "vector generation"
  echo "$passed passed, $failed failed"
  exit 1
fi

echo "== reciprocal unit"
if $VERILATOR --top-module recip_tb -Mdir "$OUT/recip_obj" tests/unit/solver/recip_tb.sv rtl/recip_unit.sv \
     > "$OUT/logs/recip_build.log" 2>&1; then
  bench recip "$OUT/recip_obj/Vrecip_tb" +pivots="$OUT/vectors/pivots.txt"
else
  record fail "recip build (log $OUT/logs/recip_build.log)"
fi

for lanes in 2 3 4; do
  echo "== solver group, LANES=$lanes"
  if ! $VERILATOR -GLANES=$lanes --top-module solver_tb -Mdir "$OUT/obj$lanes" tests/unit/solver/solver_tb.sv $RTL \
       $CELLS $SRAM_MODELS > "$OUT/logs/build$lanes.log" 2>&1; then
    record fail "LANES=$lanes build (log $OUT/logs/build$lanes.log)"
    continue
  fi
  for script in $SCRIPTS; do
    bench "lanes$lanes-$script" "$OUT/obj$lanes/Vsolver_tb" +vectors="$OUT/vectors/$script.txt"
  done
done

# The bench must fail on a wrong expectation: one bit of one solution word is flipped
echo "== negative control"
python3 - "$OUT/vectors/basic.txt" "$OUT/vectors/basic_flipped.txt" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().splitlines()
solutions = [number for number, line in enumerate(lines) if line.startswith("S ")]
fields = lines[solutions[9]].split()
fields[1] = "%08x" % (int(fields[1], 16) ^ 1)
lines[solutions[9]] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON
if [ -x "$OUT/obj3/Vsolver_tb" ] && timeout 600 "$OUT/obj3/Vsolver_tb" +vectors="$OUT/vectors/basic_flipped.txt" \
     > "$OUT/logs/negative.log" 2>&1; grep -q "^FAIL" "$OUT/logs/negative.log" && grep -q "solution 10 word 0" "$OUT/logs/negative.log"; then
  record pass "flipped expectation is caught"
else
  record fail "flipped expectation went unnoticed (log $OUT/logs/negative.log)"
fi

# The overrun count must be checked too: with SOLVE_EN left high, B in loadstop restarts the load as an overrun
echo "== negative control, overrun count"
grep -v "^E 0$" "$OUT/vectors/loadstop.txt" > "$OUT/vectors/loadstop_enabled.txt"
if [ -x "$OUT/obj3/Vsolver_tb" ] && timeout 600 "$OUT/obj3/Vsolver_tb" +vectors="$OUT/vectors/loadstop_enabled.txt" \
     > "$OUT/logs/negative_overrun.log" 2>&1; grep -q "^FAIL" "$OUT/logs/negative_overrun.log" &&
     grep -q "1 overrun pulses since the start, expected 0" "$OUT/logs/negative_overrun.log"; then
  record pass "unexpected overrun is caught"
else
  record fail "unexpected overrun went unnoticed (log $OUT/logs/negative_overrun.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
