#!/bin/sh
# Late kit timing table on hand-written session summaries and a small routed DEF
set -u
work=${1:-build/rasbora_loc/checks/test_late_kit_timing}
rm -rf "$work"
mkdir -p "$work/good"
status=0

# A small placed design with three kinds of banned cell, written here so that no layout file is kept in the tree
cat > "$work/tiny.def" <<DEF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 7 ;
    - u_select sg13g2_mux4_1 + PLACED ( 480 3780 ) N ;
    - u_lane.u_sum sg13g2_a22oi_1 + PLACED ( 480 7560 ) FS ;
    - u_lane.u_sum2 sg13g2_a22oi_1 + PLACED ( 5280 7560 ) FS ;
    - u_lane.u_hold sg13g2_dlygate4sd3_1 + PLACED ( 480 11340 ) N ;
    - u_lane.u_drive sg13g2_buf_1 + PLACED ( 5280 3780 ) N ;
    - u_lane.q_reg sg13g2_dfrbpq_1 + PLACED ( 8160 11340 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 10080 3780 ) N ;
END COMPONENTS
END DESIGN
DEF

# Every session of a full run, in which the late rules cost 20 ps of setup slack at the slow corner in functional mode
for corner in slow typ fast; do
    for mode in func shift; do
        echo "$corner $mode nominal: setup WNS 0.012 ns, TNS 0.00 ns, hold WNS 0.104 ns, TNS 0.00 ns" \
            > "$work/good/${corner}_${mode}_nominal.summary"
        echo "$corner $mode late: setup WNS 0.004 ns, TNS 0.00 ns, hold WNS 0.101 ns, TNS 0.00 ns" \
            > "$work/good/${corner}_${mode}_late.summary"
    done
done
echo "slow func late: setup WNS -0.008 ns, TNS -0.03 ns, hold WNS 0.101 ns, TNS 0.00 ns" \
    > "$work/good/slow_func_late.summary"

# $1 case name, whose summaries are a copy of the good ones changed by the caller
copy() {
    rm -rf "$work/$1"
    cp -r "$work/good" "$work/$1"
}

# $1 pass or fail, $2 log name, $3 summaries, $4 DEF, $5 expected message
expect() {
    wanted=$1
    case=$2
    message=$5
    python3 scripts/late_kit_report.py --sessions "$work/$3" --design "$4" --out "$work/$case.rpt" \
        > "$work/$case.log" 2>&1
    result=$?
    if { [ "$wanted" = pass ] && [ $result -ne 0 ]; } || { [ "$wanted" = fail ] && [ $result -ne 1 ]; } ||
       ! grep -q "$message" "$work/$case.log"; then
        echo "late_kit_timing test: FAIL $case: expected $wanted with '$message', got exit $result:"
        tail -n 3 "$work/$case.log"
        status=1
    else
        echo "late_kit_timing test: ok $case ($wanted) $(grep "$message" "$work/$case.log" | head -n 1)"
    fi
}

expect pass good good $work/tiny.def "PASS 12 sessions"
expect pass good good $work/tiny.def "recorded, not failed): setup at slow func$"
expect pass good good $work/tiny.def "late_kit_timing: sg13g2_a22oi_1  *2$"
expect pass good good $work/tiny.def "late_kit_timing: slow  *func  *0.012  *-0.008  *-0.020 "

copy missing
rm "$work/missing/typ_shift_late.summary"
expect fail missing missing $work/tiny.def "FAIL missing session summary .*typ_shift_late.summary"

copy cut
echo "fast func nominal: setup WNS 0.012 ns, TNS" > "$work/cut/fast_func_nominal.summary"
expect fail cut cut $work/tiny.def "FAIL unparsable session summary .*fast_func_nominal.summary"

copy empty
: > "$work/empty/slow_shift_nominal.summary"
expect fail empty empty $work/tiny.def "FAIL unparsable session summary .*slow_shift_nominal.summary"

copy swapped
cp "$work/good/fast_shift_nominal.summary" "$work/swapped/fast_shift_late.summary"
expect fail swapped swapped $work/tiny.def "FAIL .*fast_shift_late.summary holds the session fast shift nominal"

grep -v "^COMPONENTS\|^END COMPONENTS" $work/tiny.def > "$work/no_components.def"
expect fail no_components good "$work/no_components.def" "FAIL banned count: no COMPONENTS"
expect fail absent good "$work/absent.def" "FAIL banned count: missing"

[ $status -eq 0 ] && echo "late_kit_timing test: PASS"
exit $status
