#!/bin/sh
# Growth and path class reports on missing and empty inputs
set -u
work=${1:-build/rasbora_loc/checks/test_growth}
rm -rf "$work"
mkdir -p "$work/timing/func/slow_x" "$work/timing/func/fast_x"
status=0
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

printf 'module top();\nendmodule\n' > "$work/empty.v"
printf 'VERSION 5.8 ;\nDESIGN top ;\nCOMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n' > "$work/empty.def"
printf 'worst\tmax\t0.1\n' > "$work/timing/func/slow_x/sta.tsv"
printf 'worst\tmin\t0.1\n' > "$work/timing/func/fast_x/sta.tsv"

expect_failure() {
    name=$1
    message=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    result=$?
    if [ $result -eq 0 ] || ! grep -q "FAIL.*$message" "$work/$name.log"; then
        echo "growth test: FAIL $name: expected a failure with '$message', got exit $result:"
        tail -n 3 "$work/$name.log"
        status=1
    else
        echo "growth test: ok $name $(grep "FAIL" "$work/$name.log" | head -n 1)"
    fi
}

expect_failure missing_def "missing" python3 scripts/cell_growth.py --lef "$lef" "$work/empty.v" "$work/none.def"
expect_failure empty_netlist "no cell instance" python3 scripts/cell_growth.py --lef "$lef" "$work/empty.v" \
    "$work/empty.def"
expect_failure missing_timing "missing timing folder" python3 scripts/path_classes.py "$work/none"
expect_failure empty_timing "no max slack" python3 scripts/path_classes.py "$work/timing"

[ $status -eq 0 ] && echo "growth test: PASS"
exit $status
