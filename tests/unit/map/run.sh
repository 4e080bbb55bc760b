#!/bin/sh
# Map unit tests

cd "$(dirname "$0")/../../.." || exit 1
BUILD=build/map
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"
failed=0

# Check the model against the float cubic
echo "map: model self-test"
if python3 tests/unit/map/model_selftest.py > "$BUILD/model_selftest.log" 2>&1; then
  tail -n 1 "$BUILD/model_selftest.log"
else
  tail -n 5 "$BUILD/model_selftest.log"
  failed=1
fi

# Regenerate the vectors and compare them with the committed ones
echo "map: vectors"
if python3 tests/unit/map/gen_vectors.py --seed 1 --output "$BUILD/lookups.txt" > "$BUILD/gen_vectors.log" 2>&1 &&
   cmp -s "$BUILD/lookups.txt" tests/cases/map/lookups.txt; then
  echo "tests/cases/map/lookups.txt matches the generator and the model"
else
  echo "tests/cases/map/lookups.txt differs from a fresh run of gen_vectors.py --seed 1"
  failed=1
fi

# Build the testbench
echo "map: building the testbench"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module map_tb \
     -Mdir "$BUILD/verilator" -o map_tb \
     tests/unit/map/map_tb.sv rtl/map_unit.sv rtl/sram_512x32.sv rtl/icg.sv tb/cells/sg13g2_slgcp_1.v \
     "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     > "$BUILD/verilator.log" 2>&1; then
  tail -n 20 "$BUILD/verilator.log"
  echo "map unit tests: FAIL (testbench did not build)"
  exit 1
fi

# Run the vectors with a few grant and handshake draws
for seed in 1 2 3; do
  echo "map: testbench, seed $seed"
  "$BUILD/verilator/map_tb" +seed=$seed > "$BUILD/map_tb_seed$seed.log" 2>&1
  grep -E "^(ERROR|map bench:)" "$BUILD/map_tb_seed$seed.log" | tail -n 4
  if [ "$(grep '^map bench:' "$BUILD/map_tb_seed$seed.log" | tail -n 1)" != "map bench: PASS" ]; then
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "map unit tests: PASS"
else
  echo "map unit tests: FAIL"
fi
exit $failed
