#!/bin/sh
# Change count of the ECO on a small DEF pair, then on pairs with planted faults
set -u
work=${1:-build/rasbora_loc/checks/test_eco_changes}
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
rm -rf "$work"
mkdir -p "$work"
status=0

expect() {
    wanted=$1
    fault=$2
    message=$3
    python3 tests/eco_changes/make_pair.py "$work/$fault" "$fault"
    shift 3
    python3 scripts/eco_changes.py "$work/$fault/frozen.def" "$work/$fault/eco.def" --lef "$lef" "$@" \
        > "$work/$fault.log" 2>&1
    result=$?
    if { [ "$wanted" = pass ] && [ $result -ne 0 ]; } || { [ "$wanted" = fail ] && [ $result -eq 0 ]; } ||
       ! grep -q "$message" "$work/$fault.log"; then
        echo "eco_changes test: FAIL $fault: expected $wanted with '$message', got exit $result:"
        tail -n 3 "$work/$fault.log"
        status=1
    else
        echo "eco_changes test: ok $fault ($wanted) $(grep "$message" "$work/$fault.log" | head -n 1)"
    fi
}

# One hold buffer among 38 cells is 2.63 %, under the limit
expect pass none "PASS 2.63 %"
expect fail resized "FAIL 7.89 % of the frozen standard cells changed"
expect fail misnamed "FAIL 10.53 % of the frozen standard cells changed"
expect fail banned_left "FAIL 1 banned cells left"
expect fail unknown_master "FAIL sg13g2_nosuchcell_1 of spare (ECO) is in no LEF"
expect fail truncated "FAIL no complete COMPONENTS section"
expect fail hold_report "FAIL no net of the added cells" --hold-cells --timing "$work/none" \
    --frozen-timing "$work/none" --liberty "$(dirname "$lef")/../lib/sg13g2_stdcell_typ_1p20V_25C.lib"

python3 scripts/eco_changes.py "$work/none/frozen.def" "$work/none/missing.def" --lef "$lef" > "$work/missing.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "FAIL missing DEF" "$work/missing.log"; then
    echo "eco_changes test: FAIL a missing DEF was not reported"
    status=1
else
    echo "eco_changes test: ok missing (fail) $(head -n 1 "$work/missing.log")"
fi

[ $status -eq 0 ] && echo "eco_changes test: PASS"
exit $status
