#!/bin/sh
# Clock slew check on one buffer with a heavy hand-written load
set -u
work=${1:-build/rasbora_loc/checks/test_clock_slew}
here=tests/clock_slew
rm -rf "$work"
mkdir -p "$work"
status=0
export CORNER=typ DESIGN=tiny NETLIST=$here/../cases/clock_slew/tiny.v SPEF=$here/../cases/clock_slew/tiny_parasitics.txt
export LIBERTY=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

base='create_clock -name clk -period 10 [get_ports clk]'
printf '%s\n' "$base" > "$work/none.sdc"
printf '%s\n%s\n' "$base" 'set_max_transition -clock_path 10.0 [get_clocks clk]' > "$work/loose.sdc"
printf '%s\n%s\n' "$base" 'set_max_transition -clock_path 0.5 [all_clocks]' > "$work/tight.sdc"

expect() {
    wanted=$1
    mode=$2
    message=$3
    MODE=$mode SDC=$work/$mode.sdc sta -no_init -exit scripts/check_clock_slew.tcl > "$work/$mode.log" 2>&1
    result=$?
    if { [ "$wanted" = pass ] && [ $result -ne 0 ]; } || { [ "$wanted" = fail ] && [ $result -eq 0 ]; } ||
       ! grep -q "$message" "$work/$mode.log"; then
        echo "clock_slew test: FAIL $mode: expected $wanted with '$message', got exit $result:"
        tail -n 3 "$work/$mode.log"
        status=1
    else
        echo "clock_slew test: ok $mode ($wanted) $(grep "$message" "$work/$mode.log" | head -n 1)"
    fi
}

expect pass none "the SDC sets no clock-path limit"
expect pass loose "limit clk 10.0 met"
expect fail tight "first/CLK .* ns over 0.500 ns (clk)"
expect fail missing "FAIL typ missing: missing"

[ $status -eq 0 ] && echo "clock_slew test: PASS"
exit $status
