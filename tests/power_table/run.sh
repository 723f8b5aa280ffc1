#!/bin/sh
# Power table on a small gated design, and on inputs that are missing, unreadable or do not match
set -u
work=${1:-build/rasbora_loc/checks/test_power_table}
rm -rf "$work"
mkdir -p "$work"
status=0
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
lef=$platform/lef/sg13g2_stdcell.lef
liberty=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
flops="0 1 2 3 4 5 6 7 8 9 10 11"

# Netlist: a gate with its enable tied high, ten leaf buffers under it and twelve flops behind them. Flops 0 to 5
# hold through a multiplexer on en, flops 6 to 9 through an and-or-invert gate and an inverter on D, flop 10 has
# no hold gate, and flop 11 holds only while en is low and clear_n high.
leaves="0 1 2 3 4 5 6 7 8 9"
leaf_of() { if [ "$1" -ge 10 ]; then echo $(($1 - 10)); else echo "$1"; fi; }
{
    printf 'module tiny (clk, d, en, clear_n, q);\n input clk;\n input d;\n input en;\n input clear_n;\n'
    printf ' output q;\n'
    printf ' sg13g2_buf_8 clkbuf_0_clk (.A(clk),\n    .X(clknet_0_clk));\n'
    printf ' sg13g2_tiehi tie_high (.L_HI(net1));\n sg13g2_tielo tie_low (.L_LO(net2));\n'
    printf ' sg13g2_slgcp_1 \\u_gate_rls.u_cell  (.GATE(net1),\n    .SCE(net2),\n    .CLK(clknet_0_clk),\n    .GCLK(gclk));\n'
    for leaf in $leaves; do
        printf ' sg13g2_buf_4 clkbuf_leaf_%s_gclk (.A(gclk),\n    .X(clknet_leaf_%s));\n' "$leaf" "$leaf"
    done
    printf ' sg13g2_inv_1 hold_select (.A(en),\n    .Y(en_n));\n'
    for bit in $flops; do
        printf ' sg13g2_sdfrbpq_1 \\u_rls_engine.r[%s]$_DFFE_PP_  (.Q(\\u_rls_engine.r[%s] ),\n' "$bit" "$bit"
        printf '    .CLK(clknet_leaf_%s),\n    .RESET_B(net1),\n    .SCD(d),\n' "$(leaf_of "$bit")"
        if [ "$bit" -le 5 ]; then
            printf '    .D(next_%s),\n    .SCE(net2));\n' "$bit"
            printf ' sg13g2_mux2_1 \\u_rls_engine.hold_%s  (.A0(\\u_rls_engine.r[%s] ),\n' "$bit" "$bit"
            printf '    .A1(d),\n    .S(en),\n    .X(next_%s));\n' "$bit"
        elif [ "$bit" -le 9 ]; then
            printf '    .D(next_%s),\n    .SCE(net2));\n' "$bit"
            printf ' sg13g2_a22oi_1 \\u_rls_engine.hold_%s  (.A1(\\u_rls_engine.r[%s] ),\n' "$bit" "$bit"
            printf '    .A2(en_n),\n    .B1(d),\n    .B2(en),\n    .Y(next_n_%s));\n' "$bit"
            printf ' sg13g2_inv_1 \\u_rls_engine.invert_%s  (.A(next_n_%s),\n    .Y(next_%s));\n' "$bit" "$bit" "$bit"
        elif [ "$bit" -eq 11 ]; then
            printf '    .D(next_%s),\n    .SCE(net2));\n' "$bit"
            printf ' sg13g2_mux2_1 \\u_rls_engine.hold_%s  (.A0(\\u_rls_engine.r[%s] ),\n' "$bit" "$bit"
            printf '    .A1(d),\n    .S(en),\n    .X(held_%s));\n' "$bit"
            printf ' sg13g2_and2_1 \\u_rls_engine.clear_%s  (.A(held_%s),\n    .B(clear_n),\n    .X(next_%s));\n' \
                "$bit" "$bit" "$bit"
        else
            printf '    .D(d),\n    .SCE(net2));\n'
        fi
    done
    printf ' sg13g2_buf_1 rebuffer1 (.A(\\u_rls_engine.r[0] ),\n    .X(q));\nendmodule\n'
} > "$work/tiny.v"

# Activity and power: each flop changes in a share of cycles that grows with its number, en is high in a quarter
# of the time and clear_n low in a tenth
{
    printf 'set "::so::activity(clk)" {3.2e+08 0.5}\n'
    printf 'set "::so::activity(en)" {2e+07 0.25}\n'
    printf 'set "::so::activity(clear_n)" {1e+07 0.9}\n'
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
    for leaf in $leaves; do
        power=7e-6
        [ "$leaf" -le 1 ] && power=8e-6
        printf 'clkbuf_leaf_%s_gclk\tsg13g2_buf_4\t%s\t0\t0\t%s\n' "$leaf" "$power" "$power"
    done
    printf 'u_gate_rls.u_cell\tsg13g2_slgcp_1\t7e-6\t0\t0\t7e-6\n'
    printf 'tie_high\tsg13g2_tiehi\t0\t0\t1e-9\t1e-9\n'
    printf 'tie_low\tsg13g2_tielo\t0\t0\t1e-9\t1e-9\n'
    printf 'hold_select\tsg13g2_inv_1\t1e-7\t0\t0\t1e-7\n'
    for bit in $flops; do
        printf 'u_rls_engine.r[%s]$_DFFE_PP_\tsg13g2_sdfrbpq_1\t%s\t0\t0\t%s\n' "$bit" "5.6${bit}e-6" "5.6${bit}e-6"
        if [ "$bit" -le 5 ]; then
            printf 'u_rls_engine.hold_%s\tsg13g2_mux2_1\t1e-7\t0\t0\t1e-7\n' "$bit"
        elif [ "$bit" -le 9 ]; then
            printf 'u_rls_engine.hold_%s\tsg13g2_a22oi_1\t1e-7\t0\t0\t1e-7\n' "$bit"
            printf 'u_rls_engine.invert_%s\tsg13g2_inv_1\t1e-7\t0\t0\t1e-7\n' "$bit"
        elif [ "$bit" -eq 11 ]; then
            printf 'u_rls_engine.hold_%s\tsg13g2_mux2_1\t1e-7\t0\t0\t1e-7\n' "$bit"
            printf 'u_rls_engine.clear_%s\tsg13g2_and2_1\t1e-7\t0\t0\t1e-7\n' "$bit"
        fi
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
sed 's/\.D(next_[0-9]*)/.D(d)/' "$work/tiny.v" > "$work/no_hold.v"
sed '/cell (sg13g2_mux2_1)/,/^  }/s/function : "(!S\*A0)+(S\*A1)"/function : "(!S*A0)+(S*A1)+Z"/' "$liberty" \
    > "$work/unknown_pin.lib"

run() {
    python3 scripts/power_table.py --instances "$1" --activity "$2" --netlist "${3:-$work/tiny.v}" --lef "$lef" \
        --liberty "${4:-$liberty}" --design "$work/design.json"
}

if run "$work/good.tsv" "$work/activity.tcl" > "$work/good.log" 2>&1 && grep -q "PASS 0.35 mW" "$work/good.log" \
    && grep -q "u_gate_rls.u_cell .*RLS engine *12 *tied high" "$work/good.log" \
    && grep -q "one net 10, on two nets 1, not found 1" "$work/good.log" \
    && grep -q "^RLS engine *12 *10 *1 *1 *0.032 *0.259" "$work/good.log" \
    && grep -q "1.000 uW a sink over 10, so 7.00 uW" "$work/good.log"; then
    echo "power table test: ok good $(grep PASS "$work/good.log")"
else
    echo "power table test: FAIL the good design"; tail -n 5 "$work/good.log"; status=1
fi

expect_failure() {
    name=$1
    message=$2
    run "$3" "$4" "${5:-}" "${6:-}" > "$work/$name.log" 2>&1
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
expect_failure missing_liberty "cannot read" "$work/good.tsv" "$work/activity.tcl" "" "$work/missing.lib"
expect_failure unknown_pin "names Z, which is not one of its inputs" "$work/good.tsv" "$work/activity.tcl" "" \
    "$work/unknown_pin.lib"
expect_failure no_hold_gate "no hold gate found" "$work/good.tsv" "$work/activity.tcl" "$work/no_hold.v"

[ $status -eq 0 ] && echo "power table test: PASS"
exit $status
