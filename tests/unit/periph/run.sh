#!/usr/bin/env bash
# Periphery unit tests

set -u
cd "$(dirname "$0")/../../.."

OUT=build/periph
THREADS=3
RTL="rtl/clk_rst.sv rtl/sync2.sv rtl/icg.sv rtl/clk_mux.sv tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_mux2_2.v"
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

# Check the reference models
echo "== reference models"
python3 tests/unit/periph/test_models.py > "$OUT/test_models.log" 2>&1
record $? "reference models" "$OUT/test_models.log"

# Check that the committed vectors are what the generator writes
echo "== vectors"
rm -rf "$OUT/vectors"
mkdir -p "$OUT/vectors"
python3 tests/cases/periph/gen_periph_vectors.py "$OUT/vectors" > "$OUT/vectors.log" 2>&1 &&
  diff -r -x gen_periph_vectors.py -x __pycache__ "$OUT/vectors" tests/cases/periph >> "$OUT/vectors.log" 2>&1
record $? "vectors match their generator" "$OUT/vectors.log"

# Check the pad ring
echo "== pad ring"
python3 tests/unit/periph/check_pads.py "$OUT/pads" > "$OUT/pads.log" 2>&1
record $? "pad ring structure" "$OUT/pads.log"

# Lint the units
echo "== lint"
for unit in clk_rst ph_rx po_tx spi_if csr; do
  sources=$(echo $RTL | tr ' ' '\n' | grep -v "^rtl/$unit.sv$")
  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module $unit rtl/$unit.sv $sources > "$OUT/lint_$unit.log" 2>&1
  record $? "lint $unit" "$OUT/lint_$unit.log"
done

# Build a bench; a failed build counts against each of its runs
build() {
  local bench=$1
  shift
  echo "== build $bench"
  rm -rf "${OUT:?}/$bench"
  verilator --binary --timing -j $THREADS -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
    -Mdir "$OUT/$bench" "tests/unit/periph/$bench.sv" "$@" $RTL > "$OUT/$bench.build.log" 2>&1
}

# Run a bench; it passes only on its own pass line and no failure line
run() {
  local bench=$1
  local label=$2
  shift 2
  local log="$OUT/$bench.$label.log"
  if [ -x "$OUT/$bench/V$bench" ]; then
    timeout 300 "$OUT/$bench/V$bench" "$@" > "$log" 2>&1
    grep -v "^- " "$log" | grep -E "^ *[0-9.]+ ns:" | sed 's/^/      /'
    grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL\|^FAIL" "$log"
    record $? "$bench $label" "$log"
  else
    record 1 "$bench $label (no build)" "$OUT/$bench.build.log"
  fi
}

build clk_rst_tb
run clk_rst_tb default

build gates_tb
run gates_tb default

build ph_rx_tb rtl/ph_rx.sv
run ph_rx_tb vectors +test=vectors
run ph_rx_tb drift +test=vectors +ph_slow
run ph_rx_tb overflow +test=overflow

build po_tx_tb rtl/po_tx.sv
run po_tx_tb scenario

build spi_csr_tb rtl/spi_if.sv rtl/csr.sv
run spi_csr_tb sclk25 +sclk_half=20
run spi_csr_tb sclk10 +sclk_half=50 +clk_half=4.31

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
