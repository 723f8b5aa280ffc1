#!/bin/sh
# Area table on builds that lack a report or hold no cells
set -u
work=${1:-build/rasbora_loc/checks/test_area_table}
rm -rf "$work"
status=0
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# Build folders
make_build() {
    folder=$work/$1
    mkdir -p "$folder/reports/synth" "$folder/checks"
    printf 'module top();\n  sg13g2_buf_1 u_buffer (\n    .A(a),\n    .X(x)\n  );\nendmodule\n' > "$folder/synth.v"
    printf 'VERSION 5.8 ;\nDESIGN top ;\nCOMPONENTS 1 ;\n- u_buffer sg13g2_buf_1 + PLACED ( 0 0 ) N ;\nEND COMPONENTS\nEND DESIGN\n' \
        > "$folder/final.def"
    printf 'total 1 0 7.2576\n' > "$folder/reports/synth/units.rpt"
    printf 'final 1 0.000 0 0.000\n' > "$folder/checks/growth.rpt"
}

make_build no_units
rm "$work/no_units/reports/synth/units.rpt"
make_build no_growth
rm "$work/no_growth/checks/growth.rpt"
make_build no_layout
rm "$work/no_layout/final.def"
make_build empty_netlist
printf 'module top();\nendmodule\n' > "$work/empty_netlist/synth.v"
make_build good

expect_failure() {
    name=$1
    message=$2
    python3 scripts/area_table.py --lef "$lef" "$work/$name" > "$work/$name.log" 2>&1
    result=$?
    if [ $result -eq 0 ] || ! grep -q "FAIL.*$message" "$work/$name.log"; then
        echo "area table test: FAIL $name: expected a failure with '$message', got exit $result:"
        tail -n 3 "$work/$name.log"
        status=1
    else
        echo "area table test: ok $name $(grep "FAIL" "$work/$name.log" | head -n 1)"
    fi
}

expect_failure no_units "missing synthesis unit report"
expect_failure no_growth "missing growth report"
expect_failure no_layout "missing"
expect_failure empty_netlist "no cell instance"

# The same small build with every report passes
if python3 scripts/area_table.py --lef "$lef" "$work/good" > "$work/good.log" 2>&1; then
    echo "area table test: ok good $(grep "PASS" "$work/good.log")"
else
    echo "area table test: FAIL good: a complete build failed:"
    tail -n 3 "$work/good.log"
    status=1
fi

[ $status -eq 0 ] && echo "area table test: PASS"
exit $status
