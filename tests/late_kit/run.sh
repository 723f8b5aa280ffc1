#!/bin/sh
# Late kit derivation on the installed kit, then on broken copies of its inputs
set -u
work=${1:-build/rasbora_loc/checks/test_late_kit}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
rm -rf "$work"
mkdir -p "$work/bad"
status=0

expect() {
    wanted=$1
    message=$2
    shift 2
    python3 scripts/late_kit.py "$@" > "$work/log" 2>&1
    result=$?
    if { [ "$wanted" = pass ] && [ $result -ne 0 ]; } || { [ "$wanted" = fail ] && [ $result -eq 0 ]; } ||
       ! grep -q "$message" "$work/log"; then
        echo "late_kit test: FAIL expected $wanted with '$message', got exit $result:"
        tail -n 3 "$work/log"
        status=1
    else
        echo "late_kit test: ok ($wanted) $(grep "$message" "$work/log" | head -n 1)"
    fi
}

expect pass "PASS" --out "$work/good"

# Metal3 without its edge capacitance
sed '/^LAYER Metal3/,/^END Metal3/{/EDGECAPACITANCE/d}' "$platform/lef/sg13g2_tech.lef" > "$work/bad/sg13g2_tech.lef"
expect fail "FAIL sg13g2_tech.lef: 9 capacitance values" --out "$work/out" --tech-lef "$work/bad/sg13g2_tech.lef"

# A Liberty file that lacks the 4:1 mux
liberty=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sed 's/cell (sg13g2_mux4_1)/cell (sg13g2_mux4_x)/' "$liberty" > "$work/bad/$(basename "$liberty")"
expect fail "FAIL sg13g2_stdcell_typ_1p20V_25C.lib: dont_use added on" --out "$work/out" \
    --liberty "$work/bad/$(basename "$liberty")"

expect fail "FAIL missing input" --out "$work/out" --setrc "$work/bad/setRC.tcl"

[ $status -eq 0 ] && echo "late_kit test: PASS"
exit $status
