#!/bin/sh
# make bench fails when any run fails, not only the last one
set -u
work=${1:-build/rasbora_loc/checks/test_bench_status}
rm -rf "$work"
mkdir -p "$work"
status=0
simulator=$(pwd)/tests/bench_status/simulator.sh

run_bench() {
    make -s bench SIM_TOOL="$simulator" BUILD_ROOT="$work/build" BENCH_RUNS="$1" > "$work/$2.log" 2>&1
}

if run_bench "+fail +pass" first_fails; then
    echo "bench status test: FAIL a failing first run passed make bench"
    status=1
else
    echo "bench status test: ok first_fails"
fi
if run_bench "+pass +fail" last_fails; then
    echo "bench status test: FAIL a failing last run passed make bench"
    status=1
else
    echo "bench status test: ok last_fails"
fi
if ! run_bench "+pass +pass" all_pass; then
    echo "bench status test: FAIL make bench failed with every run passing"
    tail -n 5 "$work/all_pass.log"
    status=1
else
    echo "bench status test: ok all_pass"
fi
exit $status
