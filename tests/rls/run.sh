#!/bin/sh
# Unit test of the RLS engine: model vectors, simulation, bit-exact gain check
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/rls}
seeds=${SEEDS:-"1 2 3"}
updates=${UPDATES:-2000}
mkdir -p "$build"

verilator --binary --timing -Wno-fatal --public-flat-rw -j 4 --top-module rls_engine_tb \
  --Mdir "$build/obj" -o rls_engine_tb \
  "$root/rtl/rls_mac.sv" "$root/rtl/rls_reciprocal.sv" "$root/rtl/rls_engine.sv" \
  "$root/tests/rls/rls_engine_tb.sv" > "$build/build.log" 2>&1

status=0
for seed in $seeds; do
  echo "seed $seed: $(python3 "$root/tests/rls/rls_vectors.py" "$build/vectors_$seed.txt" "$seed" "$updates")"
  "$build/obj/rls_engine_tb" +vectors="$build/vectors_$seed.txt" > "$build/run_$seed.log"
  grep "^gains\|^RLS\|^gain \|unexpected\|missing" "$build/run_$seed.log" | tail -n 6
  grep -q "RLS PASS" "$build/run_$seed.log" || status=1
done
exit $status
