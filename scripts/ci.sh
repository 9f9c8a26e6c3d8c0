#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
ci_start=$(date +%s)

# Run one step, keeping its log and its result
run_step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$(date +%s)
  touch build/ci/$name.started
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    echo passed > build/ci/$name.result
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    echo failed > build/ci/$name.result
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s; last lines of $log:"
    tail -25 "$log"
  fi
}

# Function checks of the sign-off command, coverage included
# They need only the sources, so both levels run beside the layout steps, each on its own threads.
function_checks=lock,design,bench,coverage,mutants
run_step signoff-tile-function make signoff-function DESIGN=tc_tile SIGNOFF_FUNCTION_CHECKS=$function_checks &
run_step signoff-top-function make signoff-function DESIGN=siegenite_tc SIGNOFF_FUNCTION_CHECKS=$function_checks &

# Model, tile bench and the layout through placement, in order
run_step model-check make model-check
run_step tile-bench make tile-bench
run_step tile-bench-bad make tile-bench-bad
run_step regs-bench make regs-bench
run_step regs-bench-bad make regs-bench-bad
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
wait

# Count the results
# Every step that started must have passed.
started=$(ls build/ci/*.started | wc -l)
passed=$(grep -lx passed build/ci/*.result 2>/dev/null | wc -l)
failed=$(grep -lx failed build/ci/*.result 2>/dev/null | wc -l)
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: $(grep -lx failed build/ci/*.result | xargs -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
fi
echo "ci: took $(( $(date +%s) - ci_start )) s"
echo "$passed passed, $failed failed"
# A step that left no result failed too
[ "$failed" -eq 0 ] && [ "$passed" -eq "$started" ]
