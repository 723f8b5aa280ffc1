#!/bin/sh
# Power table on a small gated design, and on inputs that are missing, unreadable or do not match
set -u
work=${1:-build/rasbora_loc/checks/test_power_table}
rm -rf "$work"
mkdir -p "$work"
status=0
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
lef=$platform/lef/sg13g2_stdcell.lef
flops="0 1 2 3 4 5 6 7 8 9 10 11"

# Netlist: a gate with its enable tied high, a leaf buffer under it and twelve flops behind that
{
    printf 'module tiny (clk, d, q);\n input clk;\n input d;\n output q;\n'
    printf ' sg13g2_buf_8 clkbuf_0_clk (.A(clk),\n    .X(clknet_0_clk));\n'
    printf ' sg13g2_tiehi tie_high (.L_HI(net1));\n sg13g2_tielo tie_low (.L_LO(net2));\n'
    printf ' sg13g2_slgcp_1 \\u_gate_rls.u_cell  (.GATE(net1),\n    .SCE(net2),\n    .CLK(clknet_0_clk),\n    .GCLK(gclk));\n'
    printf ' sg13g2_buf_4 clkbuf_leaf_0_gclk (.A(gclk),\n    .X(clknet_leaf_0));\n'
    for bit in $flops; do
        printf ' sg13g2_sdfrbpq_1 \\u_rls_engine.r[%s]$_DFFE_PP_  (.Q(\\u_rls_engine.r[%s] ),\n' "$bit" "$bit"
        printf '    .CLK(clknet_leaf_0),\n    .RESET_B(net1),\n    .SCD(d),\n    .D(d),\n    .SCE(net2));\n'
    done
    printf ' sg13g2_buf_1 rebuffer1 (.A(\\u_rls_engine.r[0] ),\n    .X(q));\nendmodule\n'
} > "$work/tiny.v"

# Activity and power: each flop changes in a share of cycles that grows with its number
{
    printf 'set "::so::activity(clk)" {3.2e+08 0.5}\n'
    printf 'set "::so::activity(u_gate_rls.u_cell.GATE)" {0 1}\n'
    printf 'set "::so::activity(u_gate_rls.u_cell.CLK)" {3.2e+08 0.5}\n'
    printf 'set "::so::activity(u_gate_rls.u_cell.GCLK)" {3.2e+08 0.5}\n'
    for bit in $flops; do
        printf 'set "::so::activity(u_rls_engine.r\\[%s\\]\\$_DFFE_PP_.CLK)" {3.2e+08 0.5}\n' "$bit"
        printf 'set "::so::activity(u_rls_engine.r\\[%s\\]\\$_DFFE_PP_.Q)" {%s000000 0.5}\n' "$bit" "$bit"
    done
} > "$work/activity.tcl"
{
    printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n'
    printf 'clkbuf_0_clk\tsg13g2_buf_8\t1e-4\t1e-4\t0\t2e-4\n'
    printf 'clkbuf_leaf_0_gclk\tsg13g2_buf_4\t5e-5\t5e-5\t0\t1e-4\n'
    printf 'u_gate_rls.u_cell\tsg13g2_slgcp_1\t7e-6\t0\t0\t7e-6\n'
    printf 'tie_high\tsg13g2_tiehi\t0\t0\t1e-9\t1e-9\n'
    printf 'tie_low\tsg13g2_tielo\t0\t0\t1e-9\t1e-9\n'
    for bit in $flops; do
        printf 'u_rls_engine.r[%s]$_DFFE_PP_\tsg13g2_sdfrbpq_1\t%s\t0\t0\t%s\n' "$bit" "5.6${bit}e-6" "5.6${bit}e-6"
    done
    printf 'rebuffer1\tsg13g2_buf_1\t1e-7\t1e-7\t0\t2e-7\n'
    printf 'FILLER_0_0\tsg13g2_fill_1\t0\t0\t0\t0\n'
} > "$work/good.tsv"
printf '{"clocks": [{"port": "clk", "period_ns": 6.25}]}\n' > "$work/design.json"

# Faults
sed '/^rebuffer1\t/s/\t2e-7$//' "$work/good.tsv" > "$work/short_line.tsv"
sed 's/^rebuffer1\t/rebuffer9\t/' "$work/good.tsv" > "$work/foreign.tsv"
grep -v '^rebuffer1' "$work/good.tsv" > "$work/lacking.tsv"
grep -v 'r\\\[3\\\]\\$_DFFE_PP_.Q' "$work/activity.tcl" > "$work/no_output.tcl"
sed 's/{3.2e+08 0.5}$/{fast 0.5}/' "$work/activity.tcl" > "$work/unreadable.tcl"
: > "$work/empty.tcl"

run() {
    python3 scripts/power_table.py --instances "$1" --activity "$2" --netlist "$work/tiny.v" --lef "$lef" \
        --design "$work/design.json"
}

if run "$work/good.tsv" "$work/activity.tcl" > "$work/good.log" 2>&1 && grep -q "PASS 0.37 mW" "$work/good.log" \
    && grep -q "u_gate_rls.u_cell .*RLS engine *12 *tied high" "$work/good.log"; then
    echo "power table test: ok good $(grep PASS "$work/good.log")"
else
    echo "power table test: FAIL the good design"; tail -n 5 "$work/good.log"; status=1
fi

expect_failure() {
    name=$1
    message=$2
    run "$3" "$4" > "$work/$name.log" 2>&1
    result=$?
    if [ $result -eq 0 ] || ! grep -q "FAIL.*$message" "$work/$name.log"; then
        echo "power table test: FAIL $name: expected a failure with '$message', got exit $result"
        tail -n 3 "$work/$name.log"
        status=1
    else
        echo "power table test: ok $name $(grep FAIL "$work/$name.log" | head -n 1)"
    fi
}

expect_failure missing_table "cannot read" "$work/missing.tsv" "$work/activity.tcl"
expect_failure missing_activity "cannot read" "$work/good.tsv" "$work/missing.tcl"
expect_failure empty_activity "no activity" "$work/good.tsv" "$work/empty.tcl"
expect_failure unreadable_activity "unreadable" "$work/good.tsv" "$work/unreadable.tcl"
expect_failure short_line "has 5 fields" "$work/short_line.tsv" "$work/activity.tcl"
expect_failure foreign_instance "not in" "$work/foreign.tsv" "$work/activity.tcl"
expect_failure lacking_instance "cells of .* are not in" "$work/lacking.tsv" "$work/activity.tcl"
expect_failure flop_without_output "no activity or power" "$work/good.tsv" "$work/no_output.tcl"

[ $status -eq 0 ] && echo "power table test: PASS"
exit $status
