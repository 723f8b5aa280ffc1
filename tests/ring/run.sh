#!/bin/sh
# Unit tests of the ring, registers, crossings and wrappers
# usage: tests/ring/run.sh [build folder]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-${TMPDIR:-/tmp}/rasbora_ring_tests}
mkdir -p "$build"
cd "$root"

control_rtl="rtl/sync_cell.sv rtl/reset_sync.sv rtl/ring_slave.sv rtl/register_file.sv
  rtl/config_crossing.sv rtl/status_crossing.sv rtl/bus_pipe.sv"

echo "lint"
for top in ring_slave register_file config_crossing status_crossing bus_pipe reset_sync sync_cell; do
  verilator --lint-only -Wall --quiet --top-module $top $control_rtl
done
verilator --lint-only -Wall --quiet -GLANES=6 --top-module register_file $control_rtl

build_bench() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-initial unique \
    --Mdir "$build/$1" --top-module $1 $control_rtl tests/ring/$1.sv > "$build/$1.build.log" 2>&1
}

run_bench() {
  log="$build/$1.$2.log"
  "$build/$1/V$1" +verilator+rand+reset+2 +verilator+seed+$2 "+seed=$2" $3 > "$log" 2>&1 || true
  grep -v -e '^- ' -e '^PASS' "$log"
  if ! grep -q '^PASS' "$log" || grep -q -e '^ERROR' -e '^FAIL' "$log"; then
    echo "FAIL: $1 seed $2 $3 (see $log)"
    exit 1
  fi
}

for bench in ring_tb crossing_tb bus_tb; do
  echo "build $bench"
  build_bench $bench
done
echo "build ring_tb with six lanes"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-initial unique -GLANES=6 \
  --Mdir "$build/ring_tb_lanes6" --top-module ring_tb $control_rtl tests/ring/ring_tb.sv > "$build/ring_tb_lanes6.build.log" 2>&1

for seed in 1 2 3; do
  run_bench ring_tb $seed
done
log="$build/ring_tb_lanes6.log"
"$build/ring_tb_lanes6/Vring_tb" +seed=4 > "$log" 2>&1 || true
if ! grep -q '^PASS' "$log" || grep -q -e '^ERROR' -e '^FAIL' "$log"; then
  echo "FAIL: ring_tb with six lanes (see $log)"
  exit 1
fi
echo "ring_tb with six lanes passed"
for seed in 1 2 3 4 5 6 7 8 9 10 11 12; do
  run_bench crossing_tb $seed "+merge=$((seed % 2))"
done
run_bench crossing_tb 13 "+clk_ns=6.25 +ring_ns=40"
run_bench crossing_tb 14 "+clk_ns=40 +ring_ns=6.25"
run_bench bus_tb 1

# Four-state runs, from an unknown start
for bench in ring_tb xstate_tb bus_tb; do
  iverilog -g2012 -o "$build/$bench.vvp" -s $bench $control_rtl tests/ring/$bench.sv 2> "$build/$bench.icarus.log"
  vvp -n "$build/$bench.vvp" +seed=5 > "$build/$bench.four_state.log" 2>&1 || true
  if ! grep -q '^PASS' "$build/$bench.four_state.log" || grep -q -e '^ERROR' -e '^FAIL' "$build/$bench.four_state.log"; then
    echo "FAIL: $bench in four states (see $build/$bench.four_state.log)"
    exit 1
  fi
  echo "$bench: four-state run passed"
done
echo "all unit tests passed"
