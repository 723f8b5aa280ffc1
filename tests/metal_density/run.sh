#!/bin/sh
# Density report on a small block, then on a missing layout, a wrong top cell, a missing layer and a fill shape
set -u
work=${1:-build/rasbora_loc/checks/test_metal_density}
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
status=0
for case in clean no_metal3 fill; do
    $python tests/metal_density/make_gds.py $case "$work/$case.gds" || exit 1
done

expect() {
    wanted=$1
    name=$2
    message=$3
    shift 3
    $python scripts/metal_density.py "$@" > "$work/$name.log" 2>&1
    result=$?
    if { [ "$wanted" = pass ] && [ $result -ne 0 ]; } || { [ "$wanted" = fail ] && [ $result -eq 0 ]; } ||
       ! grep -q "$message" "$work/$name.log"; then
        echo "metal_density test: FAIL $name: expected $wanted with '$message', got exit $result:"
        tail -n 3 "$work/$name.log"
        status=1
    else
        echo "metal_density test: ok $name ($wanted) $(grep "$message" "$work/$name.log" | head -n 1)"
    fi
}

expect pass clean "^Metal2  *10  *50.00  *37.50  *(200.00, 0.00)  *62.50  *(0.00, 0.00)" "$work/clean.gds"
expect pass windows "4 windows of 800 x 800 um, step 400 um" "$work/clean.gds"
expect pass macro "tiny_sram at (600,100;650,150)" "$work/clean.gds" --macro tiny_sram
expect fail missing "FAIL missing $work/none.gds" "$work/none.gds"
expect fail top "FAIL $work/clean.gds has no cell other" "$work/clean.gds" --top other
expect fail no_metal3 "FAIL no shapes on Metal3 in rasbora_loc" "$work/no_metal3.gds"
expect fail fill "FAIL rasbora_loc holds fill shapes" "$work/fill.gds"
expect fail no_macro "FAIL no instance of big_sram" "$work/clean.gds" --macro big_sram

[ $status -eq 0 ] && echo "metal_density test: PASS"
exit $status
