#!/bin/sh
# Solver unit test: vectors from the model, then the Verilator bench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/solver"
mkdir -p "$build"
cd "$root"

echo "building the bench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module solver_tb \
    -Mdir "$build/obj" -o solver_tb \
    rtl/pipelined_multiplier.sv rtl/mac_array.sv rtl/cg_solver.sv \
    tests/unit/solver/test_memory.sv tests/unit/solver/solver_tb.sv > "$build/verilator.log" 2>&1 \
    || { cat "$build/verilator.log"; exit 1; }

echo "building the multiplier bench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module multiplier_tb \
    -Mdir "$build/obj_multiplier" -o multiplier_tb \
    rtl/pipelined_multiplier.sv tests/unit/solver/multiplier_tb.sv > "$build/verilator_multiplier.log" 2>&1 \
    || { cat "$build/verilator_multiplier.log"; exit 1; }

status=0
echo "running the multiplier bench"
"$build/obj_multiplier/multiplier_tb" > "$build/multiplier.log"
grep -v "^- " "$build/multiplier.log"
grep -q "^PASS" "$build/multiplier.log" || status=1

# seed 1 ends with an empty block, seed 2 with an indefinite one
for seed in 1 2; do
    echo "generating vectors, seed $seed"
    python3 tests/unit/solver/make_vectors.py "$build/vectors$seed" "$seed"
    echo "running, seed $seed"
    "$build/obj/solver_tb" +vectors="$build/vectors$seed" > "$build/run$seed.log"
    grep -v "^- " "$build/run$seed.log"
    grep -q "^PASS" "$build/run$seed.log" || status=1
done
exit $status
