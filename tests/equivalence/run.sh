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
    failures+=("$2")
    echo "FAIL  $2 after $3 s"
  fi
}
failures=()

# Write the reference and the placed netlist that both proofs read
echo "== reference and placed netlist"
start=$SECONDS
make --no-print-directory equivalence-inputs "$@"
record $? "inputs written" $((SECONDS - start))
if [ $failed -gt 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# Prove the placed netlist, and a copy with one gate changed, which has to fail with a difference. Both run at
# once, anew even where their stamps are current, each with its output in a log of its own.
echo "== placed netlist against the RTL, and the copy with one gate changed"
rm -f "$eq_dir/place/passed" "$eq_dir/mutant/caught"
mkdir -p "$eq_dir"
start=$SECONDS
make --no-print-directory equivalence-place "$@" > "$eq_dir/place.log" 2>&1 &
place_pid=$!
make --no-print-directory equivalence-mutant "$@" > "$eq_dir/mutant.log" 2>&1 &
mutant_pid=$!
wait $place_pid
place_status=$?
place_seconds=$((SECONDS - start))
wait $mutant_pid
mutant_status=$?
mutant_seconds=$((SECONDS - start))

echo "== placed netlist against the RTL"
grep -v "^  " "$eq_dir/place.log"
record $place_status "placed netlist" $place_seconds
echo "== placed netlist with one gate changed"
grep -v "^  " "$eq_dir/mutant.log"
record $mutant_status "mutant found" $mutant_seconds

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
