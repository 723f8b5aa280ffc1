#!/bin/sh
# Power groups on a good table, a missing one, a wrong header and an unreadable line
set -u
work=${1:-build/rasbora_loc/checks/test_power_groups}
rm -rf "$work"
mkdir -p "$work"
status=0
header='instance	cell	internal_w	switching_w	leakage_w	total_w'
printf '%s\nclkbuf_1\tsg13g2_buf_8\t1e-3\t1e-3\t1e-6\t2.001e-3\nq\tsg13g2_sdfrbpq_1\t1e-3\t0\t1e-6\t1.001e-3\nu_sram\tRM_IHPSG13_1P_256x32_c2_bm_bist\t5e-3\t0\t1e-5\t5.01e-3\n' "$header" > "$work/good.tsv"
printf 'cell\tpower\nx\t1\n' > "$work/header.tsv"
printf '%s\nq\tsg13g2_sdfrbpq_1\tnan?\t0\t0\t0\n' "$header" > "$work/line.tsv"

if python3 scripts/power_groups.py "$work/good.tsv" > "$work/good.log" 2>&1 && grep -q "PASS 8.01 mW" "$work/good.log"; then
    echo "power groups test: ok good"
else
    echo "power groups test: FAIL the good table"; cat "$work/good.log"; status=1
fi
for case in missing header line; do
    if python3 scripts/power_groups.py "$work/$case.tsv" > "$work/$case.log" 2>&1 || ! grep -q "FAIL" "$work/$case.log"; then
        echo "power groups test: FAIL $case was not rejected"; status=1
    else
        echo "power groups test: ok $case $(grep FAIL "$work/$case.log")"
    fi
done
exit $status
