#!/bin/sh
# Worst endpoints against sign-off's slack: agreement passes, and a difference, a missing endpoint, a worse endpoint
# that the session lacks or a missing file fails.
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/rasbora_loc/checks/test_timer_table}
rm -rf "$work"
mkdir -p "$work"
status=0

session() {
    : > "$work/$1"
    for index in 1 2 3; do
        printf 'setup\treg_%s/D\t0.10%s\n' "$index" "$index" >> "$work/$1"
        printf 'hold\treg_%s/D\t0.05%s\n' "$index" "$index" >> "$work/$1"
    done
}
signoff() {
    : > "$work/$1"
    printf 'sdc\tcreate_clock\t-name\tclk\n' >> "$work/$1"
    for index in 1 2 3; do
        printf 'slack\tmax\tsetup\t0\t0.10%s\treg_%s/D\tstart/Q\n' "$index" "$index" >> "$work/$1"
        printf 'slack\tmin\thold\t0\t0.05%s\treg_%s/D\tstart/Q\n' "$index" "$index" >> "$work/$1"
    done
    printf 'slack\tmax\tsetup\t0\t0.900\treg_9/D\tstart/Q\n' >> "$work/$1"
}

run_case() {
    python3 scripts/timer_table.py --count 3 --setup-session "$work/$2" --hold-session "$work/$2" \
        --setup-signoff "$work/$3" --hold-signoff "$work/$3" > "$work/$1.log" 2>&1
    code=$?
    if [ "$4" = pass ] && [ $code -eq 0 ] && grep -q "^timer_table: PASS" "$work/$1.log"; then
        echo "timer_table test $1: passed as expected"
    elif [ "$4" = fail ] && [ $code -ne 0 ] && grep -q "^timer_table: FAIL.*$5" "$work/$1.log"; then
        echo "timer_table test $1: failed as expected: $(grep -m1 FAIL "$work/$1.log")"
    else
        echo "timer_table test $1: unexpected result (exit $code), see $work/$1.log"
        status=1
    fi
}

session good.tsv
signoff signoff.tsv
run_case agree good.tsv signoff.tsv pass
sed 's/0.102\treg_2/0.130\treg_2/' "$work/signoff.tsv" > "$work/apart.tsv"
run_case apart good.tsv apart.tsv fail "differs by"
grep -v "reg_3" "$work/signoff.tsv" > "$work/missing.tsv"
run_case missing good.tsv missing.tsv fail "has no slack at"
printf 'slack\tmax\tsetup\t0\t0.010\treg_7/D\tstart/Q\n' | cat "$work/signoff.tsv" - > "$work/worse.tsv"
run_case worse good.tsv worse.tsv fail "not among"
run_case absent good.tsv nothing.tsv fail "cannot read"
printf 'setup\treg_1/D\n' > "$work/short.tsv"
run_case short short.tsv signoff.tsv fail "not three fields"
exit $status
