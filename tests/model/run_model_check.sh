#!/usr/bin/env bash
# Numerics model check
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MODEL_BUILD:-$root/build/model_check}
cases=${MODEL_CASES:-$root/tests/cases/numerics.txt}
package=${MODEL_PACKAGE:-$root/model/tc_model_pkg.sv}
seed=${MODEL_SEED:-1}
count=${MODEL_VECTORS:-4000}
python=${PYTHON:-python3}

# Both commands name the top and take the sources, and the run command also takes plusargs.
if [ -z "${SIM_LINT:-}" ] || [ -z "${SIM_RUN:-}" ]; then
  echo "run_model_check: SIM_LINT and SIM_RUN must be set (the simulator's lint and run commands)" >&2
  exit 2
fi
mkdir -p "$build"

# Check the directed cases against their generator
echo "regenerating directed cases"
"$python" "$root/tests/model/numerics_ref.py" cases --output "$build/numerics_regenerated.txt"
if ! diff -q "$root/tests/cases/numerics.txt" "$build/numerics_regenerated.txt" >/dev/null; then
  echo "run_model_check: tests/cases/numerics.txt differs from its generator output" >&2
  diff -u "$root/tests/cases/numerics.txt" "$build/numerics_regenerated.txt" | head -40 >&2
  exit 1
fi

# Write random vectors
echo "writing $count random vectors, seed $seed"
"$python" "$root/tests/model/numerics_ref.py" random --count "$count" --seed "$seed" \
  --output "$build/vectors.txt"

# Lint the bench and the model
echo "linting the model check, model $package"
$SIM_LINT "$package" "$root/tests/model/tc_model_check_tb.sv" \
  > "$build/lint.log" 2>&1 || { cat "$build/lint.log" >&2; exit 1; }

# Run directed cases and vectors
echo "running the model check"
$SIM_RUN "$package" "$root/tests/model/tc_model_check_tb.sv" +cases="$cases" +vectors="$build/vectors.txt"
