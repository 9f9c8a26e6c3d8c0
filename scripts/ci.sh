#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# Run one step, keeping its log
run_step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$(date +%s)
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s; last lines of $log:"
    tail -25 "$log"
  fi
}

# Function checks of the sign-off command, coverage included
function_checks=lock,design,bench,coverage,mutants

run_step model-check make model-check
run_step tile-bench make tile-bench
run_step signoff-tile-function make signoff-function DESIGN=tc_tile SIGNOFF_FUNCTION_CHECKS=$function_checks
run_step signoff-top-function make signoff-function DESIGN=siegenite_tc SIGNOFF_FUNCTION_CHECKS=$function_checks
run_step tile-place make DESIGN=tc_tile place
run_step tile-equiv make DESIGN=tc_tile equiv
run_step tile-equiv-mutant make DESIGN=tc_tile equiv-mutant
run_step tile-floorplan make DESIGN=tc_tile check-floorplan
run_step tile-floorplan-bad make DESIGN=tc_tile check-floorplan-bad
run_step tile-endpoints-bad make DESIGN=tc_tile check-endpoints-bad
run_step tile-early make signoff-early DESIGN=tc_tile
run_step top-place make top-place
run_step top-floorplan make top-check-floorplan
run_step top-floorplan-bad make top-check-floorplan-bad
run_step top-endpoints-bad make top-check-endpoints-bad
run_step top-early make signoff-early DESIGN=siegenite_tc
run_step own-checks make checks

if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
