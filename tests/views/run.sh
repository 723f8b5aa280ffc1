#!/bin/sh
# Check of the views on a small block's views, whole and with one fault each
set -u
work=${1:-build/rasbora_loc/checks/test_views}
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
status=0

expect() {
    wanted=$1
    case=$2
    message=$3
    $python tests/views/make_views.py "$case" "$work/$case" || exit 1
    $python scripts/check_views.py --views "$work/$case/views" --reports "$work/$case/reports" --design tiny \
        --tech-lef "$work/$case/tech.lef" --sdc "$work/$case/constraints/func.sdc" "$work/$case/constraints/shift.sdc" \
        --physical-cells sg13g2_fill_1 > "$work/$case.log" 2>&1
    result=$?
    if { [ "$wanted" = pass ] && [ $result -ne 0 ]; } || { [ "$wanted" = fail ] && [ $result -eq 0 ]; } ||
       ! grep -q "$message" "$work/$case.log"; then
        echo "views test: FAIL $case: expected $wanted with '$message', got exit $result:"
        tail -n 3 "$work/$case.log"
        status=1
    else
        echo "views test: ok $case ($wanted) $(grep "$message" "$work/$case.log" | head -n 1)"
    fi
}

expect pass good "PASS 4 pins in LEF, 2 netlists, 3 Liberty, 3 SPEF and GDS; 3 budgeted ports with arcs"
expect fail lef_pin "the LEF lacks 1 of the netlist's pins, e.g. d\[1\]"
expect fail liberty_arc "slow Liberty lacks the setup and hold or clock-to-output arcs of 1 budgeted ports, e.g. d\[0\]"
expect fail shifted "the typ Liberty is off the layout by more than 0.020 ns on 1 port times, e.g. q max rise"
expect fail missing_gds "missing $work/missing_gds/views/tiny.gds"
expect fail no_rows "no port time compared"
expect pass shift_only "1 ports budgeted in other modes alone, without arcs in the models: d\\[0\\]"

[ $status -eq 0 ] && echo "views test: PASS"
exit $status
