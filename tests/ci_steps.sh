#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends with one count line.
set -u -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "--- $name FAILED in $((SECONDS - started)) s; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
  grep -E "^(PASS|FAIL|OPEN)  |^SIGNOFF |^figures:" "build/ci/$name.log" | sed 's/^/    /' || true
}

# FUNCTION
step bench make bench
step mutants make mutants
step coverage make coverage
step bench-sky130 signoff run signoff/ipoh_txf_sky130.toml --only lock,design,bench --out build/signoff/bench-sky130
step model-selftest make model-selftest
step model-check make model-check
step model-check-ais make model-check-ais
step xcheck make xcheck

# SKY130 REFERENCE
step check-sky130 make check-sky130
step early-sky130 make early-sky130

# KIT COMPARISON
# The RTL with the IHP wrappers against the sky130 netlist, with line AIS set, held and cleared.
# Its gate-level run takes longer than the IHP placement, so it runs beside the steps below and
# is counted at the end.
compare_started=$SECONDS
echo "=== compare-kits-rtl: make compare-kits-rtl (beside the IHP steps)"
make compare-kits-rtl > build/ci/compare-kits-rtl.log 2>&1 &
compare_pid=$!

# IHP THROUGH PLACEMENT
step place make place
step check-placed make check-placed
step check-floorplan make check-floorplan
step early make early

if wait "$compare_pid"; then
  passed=$((passed + 1))
  echo "--- compare-kits-rtl passed in $((SECONDS - compare_started)) s"
else
  failed=$((failed + 1))
  failed_steps+=("compare-kits-rtl")
  echo "--- compare-kits-rtl FAILED in $((SECONDS - compare_started)) s; last lines of build/ci/compare-kits-rtl.log:"
  tail -n 25 build/ci/compare-kits-rtl.log
fi
grep -E "words in|^COMPARE" build/ci/compare-kits-rtl.log | sed 's/^/    /' || true

if ((failed)); then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
