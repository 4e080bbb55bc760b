#!/usr/bin/env bash
# Equivalence of the placed netlist

set -u
cd "$(dirname "$0")/../.."

passed=0
failed=0
eq_dir=build/eq
for argument in "$@"; do
  case $argument in EQ_DIR=*) eq_dir=${argument#EQ_DIR=} ;; esac
done

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $2 in $3 s"
  else
    failed=$((failed + 1))
    echo "FAIL  $2 after $3 s"
  fi
}

# Prove the placed netlist, anew even where the stamp is current
echo "== placed netlist against the RTL"
start=$SECONDS
rm -f "$eq_dir/place/passed"
make --no-print-directory equivalence-place "$@"
record $? "placed netlist" $((SECONDS - start))

# Prove a copy with one gate changed, which has to fail with a difference
echo "== placed netlist with one gate changed"
start=$SECONDS
rm -f "$eq_dir/mutant/caught"
make --no-print-directory equivalence-mutant "$@"
record $? "mutant found" $((SECONDS - start))

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
