#!/usr/bin/env bash
# Numerics model check
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MODEL_BUILD:-$root/build/model_check}
cases=${MODEL_CASES:-$root/tests/cases/numerics.txt}
seed=${MODEL_SEED:-1}
count=${MODEL_VECTORS:-4000}
python=${PYTHON:-python3}

# The compile command takes Verilator's options and builds a stand-alone binary.
if [ -z "${SIM_COMPILE:-}" ]; then
  echo "run_model_check: SIM_COMPILE is not set (the simulator's compile command)" >&2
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

# Compile the bench
echo "compiling the model check"
$SIM_COMPILE --binary --timing -j 2 -Wall --top-module tc_model_check_tb \
  --Mdir "$build/obj" -o tc_model_check \
  "$root/model/tc_model_pkg.sv" "$root/tests/model/tc_model_check_tb.sv" \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log" >&2; exit 1; }

# Run directed cases and vectors
"$build/obj/tc_model_check" +cases="$cases" +vectors="$build/vectors.txt"
