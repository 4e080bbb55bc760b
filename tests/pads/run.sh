#!/bin/bash
# Pad list on a small DEF and on broken copies of it

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
case_def=$root/tests/cases/pads/four_pads.def
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Run the script and compare its verdict and message with the expectation
check() {
  local name=$1 expected_status=$2 expected_text=$3 def=$4
  shift 4
  echo "pads: case $name"
  python3 "$root/scripts/pad_list.py" --def "$def" "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$expected_status" = pass ] && [ $status -ne 0 ]; then
    echo "pads: $name FAILED, the script exited with $status"; tail -3 "$work/$name.log"; failed=1; return
  fi
  if [ "$expected_status" = fail ] && [ $status -ne 1 ]; then
    echo "pads: $name FAILED, the script exited with $status instead of 1"; tail -3 "$work/$name.log"; failed=1; return
  fi
  if ! grep -qF -- "$expected_text" "$work/$name.log"; then
    echo "pads: $name FAILED, no line with '$expected_text'"; tail -3 "$work/$name.log"; failed=1; return
  fi
  echo "pads: $name gave '$(grep -F -- "$expected_text" "$work/$name.log" | head -1 | cut -c1-110)'"
}

[ -f "$case_def" ] || { echo "pads: $case_def is missing"; exit 1; }

# Intact case with its own pad count
check intact pass "4 pads, each with its bond pad and port" "$case_def" --pads 4
check intact_order pass "east   1     895.0    440.0  sg13g2_IOPadOut16mA  b_out" "$case_def" --pads 4

# Remove one bond pad
grep -v "IO_BOND_u_pad_e_b_out bondpad_70x70" "$case_def" > "$work/bond_removed.def"
check bond_removed fail "pad u_pad_e_b_out has 0 bond pads" "$work/bond_removed.def" --pads 4

# Remove the pad cell of a port, over two lines
sed '/- u_pad_w_a_in sg13g2_IOPadIn/,+1d' "$case_def" > "$work/pad_removed.def"
check pad_removed fail "port a_in has no pad" "$work/pad_removed.def" --pads 3

# Expect another pad count
check count_differs fail "found 4 pad cells, expected 56" "$case_def"

if [ $failed -ne 0 ]; then echo "pads: FAILED"; exit 1; fi
echo "pads: all cases passed"
