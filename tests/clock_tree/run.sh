#!/bin/sh
# Clock tree check on a hand-written two-gate design, then on copies with one planted fault each
set -u
work=${1:-build/rasbora_loc/checks/test_clock_tree}
here=tests/clock_tree
rm -rf "$work"
mkdir -p "$work"
status=0

flow_setting() {
    echo "source flow/config.tcl; puts $1" | tclsh
}
export DESIGN=tiny_tree NETLIST=$here/tiny_tree.v SDC=$work/tiny_tree.sdc
export LIBERTY="$(flow_setting '$::lib_files(slow)')"
export LEF="$(flow_setting '$::tech_lef') $(flow_setting '$::cell_lef') $(flow_setting '$::sram_lef')"
printf '%s\n%s\n' 'create_clock -name clk -period 6.25 [get_ports clk]' \
    'create_clock -name ring_clk -period 40.0 [get_ports ring_clk]' > "$work/tiny_tree.sdc"

# Planted faults
good_spef=$here/tiny_tree_parasitics.txt
good_def=$here/tiny_tree_layout.txt
sed 's/^1 u_gate_output.u_cell:GCLK clkbuf_output:A 20$/1 u_gate_output.u_cell:GCLK clkbuf_output:A 20000/' \
    "$good_spef" > "$work/late_branch.spef"
sed 's/^4 clock_input:1 chirp_reg:CLK 10$/4 clock_input:1 chirp_reg:CLK 12000/' "$good_spef" > "$work/late_chirp.spef"
sed 's/^1 clk clkbuf_root:A 40$/1 clk clkbuf_root:A 400000/' "$good_spef" > "$work/slow_root.spef"
sed '/^\*D_NET clock_output /,/^\*END/d' "$good_spef" > "$work/unextracted.spef"
head -n 30 "$good_spef" > "$work/truncated.spef"
sed 's/ DO 1051 / DO 2102 /' "$good_def" > "$work/wide_core.def"
sed '/ - out_reg /d' "$good_def" > "$work/stale.def"

expect() {
    wanted=$1
    case=$2
    message=$3
    corner=$4
    CORNER=$corner SPEF=$5 DEF=$6 REPORT_DIR=$work/$case sta -no_init -exit scripts/check_clock_tree.tcl \
        > "$work/$case.log" 2>&1
    result=$?
    last=$(tail -n 1 "$work/$case.log")
    recorded=$(tail -n 1 "$work/$case/clock_tree_$corner.rpt" 2>/dev/null)
    if { [ "$wanted" = pass ] && [ $result -ne 0 ]; } || { [ "$wanted" = fail ] && [ $result -eq 0 ]; } ||
       ! echo "$last" | grep -q "$message" || [ "check_clock_tree: $recorded" != "$last" ]; then
        echo "clock_tree test: FAIL $case: expected $wanted with '$message', got exit $result:"
        tail -n 3 "$work/$case.log"
        status=1
    else
        echo "clock_tree test: ok $case ($wanted) $last"
    fi
}

expect pass good "^check_clock_tree: PASS$" slow "$good_spef" "$good_def"
# A late branch passes at the typical corner, where the bars do not apply
expect pass typ_late_branch "^check_clock_tree: PASS$" typ "$work/late_branch.spef" "$good_def"
expect fail late_branch "clk branch mean skew [0-9.]* ns over 0.075 ns" slow "$work/late_branch.spef" "$good_def"
expect fail late_chirp "rx, ref, chirp inputs skew [0-9.]* ns over 0.100 ns" slow "$work/late_chirp.spef" "$good_def"
expect fail slow_root "clk insertion [0-9.]* ns over 3.750 ns" slow "$work/slow_root.spef" "$good_def"
expect fail unextracted "clock net clock_output has no parasitics" slow "$work/unextracted.spef" "$good_def"
expect fail truncated "has no parasitics\|read_spef" slow "$work/truncated.spef" "$good_def"
expect fail wide_core "utilization [0-9.]* % under 55.000 %" slow "$good_spef" "$work/wide_core.def"
expect fail stale "out_reg of the netlist is not in" slow "$good_spef" "$work/stale.def"
expect fail missing "FAIL slow: missing $work/absent.spef" slow "$work/absent.spef" "$good_def"

[ $status -eq 0 ] && echo "clock_tree test: PASS"
exit $status
