#!/bin/sh
# TopMetal2 check on small layouts with and without faults
set -u
work=${1:-build/rasbora_loc/checks/test_tm2}
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
status=0

expect() {
    wanted=$1
    case=$2
    message=$3
    $python tests/tm2/make_gds.py "$case" "$work/$case.gds" || exit 1
    $python scripts/check_tm2.py "$work/$case.gds" > "$work/$case.log" 2>&1
    result=$?
    if { [ "$wanted" = pass ] && [ $result -ne 0 ]; } || { [ "$wanted" = fail ] && [ $result -eq 0 ]; } ||
       ! grep -q "$message" "$work/$case.log"; then
        echo "tm2 test: FAIL $case: expected $wanted with '$message', got exit $result:"
        tail -n 3 "$work/$case.log"
        status=1
    else
        echo "tm2 test: ok $case ($wanted) $(grep "$message" "$work/$case.log" | head -n 1)"
    fi
}

expect pass clean "0 TopMetal2 shapes outside I/O cells"
expect fail block_shape "1 TopMetal2 shapes in cell rasbora_loc"
expect fail close_lines "TM2.bR 3.000 um"
expect pass short_run "0 TM2.bR violations"
expect pass far_lines "0 TM2.bR violations"

[ $status -eq 0 ] && echo "tm2 test: PASS"
exit $status
