#!/usr/bin/env bash
# Hand-off views check, on good and broken views

set -u
cd "$(dirname "$0")/../.."
views=$(realpath "${1:?usage: tests/views/run.sh VIEWS_DIR}")
cases=${views%/}_cases
failures=()

check() {
  make --no-print-directory check-views VIEWS_DIR="$1" > "$2" 2>&1
}

# Check the views as built
echo "=== views: good views in $views"
mkdir -p "$cases"
if check "$views" "$cases/good.log"; then
  echo "=== views: passed, $(grep -c '^Views check:' "$cases/good.log") lines of findings"
else
  grep -E "FAILED|Error" "$cases/good.log"
  failures+=(good)
  echo "=== views: FAILED on good views"
fi

# Make a copy of the views, linked file by file, in which the named view is replaced
broken_copy() {
  local name=$1 view=$2
  rm -rf "$cases/$name"
  mkdir -p "$cases/$name"
  for file in "$views"/*; do
    [ -f "$file" ] && ln -s "$file" "$cases/$name/$(basename "$file")"
  done
  rm "$cases/$name/$view"
  echo "$cases/$name/$view"
}

# Run the check on a broken copy, which must fail in the named step with the named finding
expect_failure() {
  local name=$1 step=$2 finding=$3
  local log=$cases/$name.log
  echo "=== views: case $name, expected to fail in $step"
  if check "$cases/$name" "$log"; then
    echo "=== views: case $name PASSED the check, which should have failed"
    failures+=("$name")
  elif ! grep -qE "^views check: FAILED:.* $step( |$)" "$log" || ! grep -qE "$finding" "$log"; then
    echo "=== views: case $name failed, but not as expected:"
    grep -E "FAILED|Error" "$log" | head -5
    failures+=("$name")
  else
    grep -E "FAILED|Error" "$log" | head -3
    echo "=== views: case $name failed as expected"
  fi
}

# Liberty cut short halfway
target=$(broken_copy truncated_liberty spc_chip_slow_1p08V_125C.lib)
source_file=$views/spc_chip_slow_1p08V_125C.lib
head -c $(($(stat -c %s "$source_file") / 2)) "$source_file" > "$target"
expect_failure truncated_liberty slow_1p08V_125C "slow_1p08V_125C model does not read"

# SPEF without the parasitics of its first net
target=$(broken_copy spef_net_removed spc_chip_typ_1p20V_25C.spef)
awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
  "$views/spc_chip_typ_1p20V_25C.spef" > "$target"
expect_failure spef_net_removed typ_1p20V_25C "parasitics miss 1 drivers"

# Fast model without the arcs that spi_sclk clocks
target=$(broken_copy clock_arcs_removed spc_chip_fast_1p32V_m40C.lib)
awk '/^ *timing\(\) *\{/ {group = 1; depth = 0; text = ""}
  group {
    text = text $0 "\n"
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) {
      group = 0
      if (text !~ /related_pin : "spi_sclk"/) printf "%s", text
    }
    next
  }
  {print}' "$views/spc_chip_fast_1p32V_m40C.lib" > "$target"
expect_failure clock_arcs_removed fast_1p32V_m40C "no check or output arc from spi_sclk"

# Netlist with one flop of a master that the GDS does not hold
target=$(broken_copy foreign_master spc_chip.v)
sed '0,/^ sg13g2_sdfrbpq_1 /s// sg13g2_sdfrbp_1 /' "$views/spc_chip.v" > "$target"
expect_failure foreign_master gds "masters that the GDS lacks: sg13g2_sdfrbp_1"

# Abstract without the pin irq
target=$(broken_copy lef_pin_removed spc_chip.lef)
sed '/^  PIN irq$/,/^  END irq$/d' "$views/spc_chip.lef" > "$target"
expect_failure lef_pin_removed lef "LEF lacks the pins irq"

# Functional constraints with another board edge than sign-off's
target=$(broken_copy sdc_edge_changed func.sdc)
sed -E 's/^set_input_transition [0-9.]+ /set_input_transition 0.09 /' "$views/func.sdc" > "$target"
expect_failure sdc_edge_changed sdc "func.sdc differs from the committed constraints"

# Empty shift-mode constraints
target=$(broken_copy sdc_empty shift.sdc)
: > "$target"
expect_failure sdc_empty files "shift.sdc is empty"

# GDS that is not the file the views name as their source
target=$(broken_copy gds_replaced sources.txt)
sed -E 's/^(gds .* )[0-9a-f]{64}$/\1'"$(printf '0%.0s' {1..64})"'/' "$views/sources.txt" > "$target"
expect_failure gds_replaced gds "spc_chip.gds is not the file it was copied from"

if [ ${#failures[@]} -gt 0 ]; then
  echo "=== views: FAILED: ${failures[*]}"
  exit 1
fi
echo "=== views: the good views passed and every broken copy failed"
