#!/bin/sh
# Via resistance from the technology LEF: the kit's values replace the platform's, and a LEF without them fails.
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/rasbora_loc/checks/test_cut_resistance}
rm -rf "$work"
mkdir -p "$work"
tech_lef=$(tclsh <<'TCL'
source flow/config.tcl
puts $::tech_lef
TCL
)
status=0

# Copies of the LEF: one without any via resistance, one that names a layer the database lacks
sed '/^LAYER Via/,/^END Via/{/RESISTANCE/d}; /^LAYER Cont/,/^END Cont/{/RESISTANCE/d}; /^LAYER TopVia/,/^END TopVia/{/RESISTANCE/d}' \
    "$tech_lef" > "$work/no_cuts.lef"
printf 'LAYER Via9\n  TYPE CUT ;\n  RESISTANCE 20 ;\nEND Via9\n' > "$work/unknown.lef"

run_case() {
    cat > "$work/$1.tcl" <<TCL
source scripts/cut_resistance.tcl
read_lef $tech_lef
[[ord::get_db_tech] findLayer Via1] setResistance 2.0
set_cut_resistance $2
puts "Via1 [[[ord::get_db_tech] findLayer Via1] getResistance]"
TCL
    openroad -no_splash -no_init -exit "$work/$1.tcl" > "$work/$1.log" 2>&1
    code=$?
    if [ "$3" = pass ] && [ $code -eq 0 ] && grep -q "^Via1 20" "$work/$1.log"; then
        echo "cut resistance test: ok $1 (pass) $(grep '^cut_resistance' "$work/$1.log")"
    elif [ "$3" = fail ] && [ $code -ne 0 ] && grep -q "cut_resistance: " "$work/$1.log"; then
        echo "cut resistance test: ok $1 (fail) $(grep -o 'cut_resistance: .*' "$work/$1.log" | head -n 1)"
    else
        echo "cut resistance test: FAIL $1 should $3"; tail -n 5 "$work/$1.log"; status=1
    fi
}

run_case kit "$tech_lef" pass
run_case no_cuts "$work/no_cuts.lef" fail
run_case unknown "$work/unknown.lef" fail
run_case absent "$work/absent.lef" fail
[ $status -eq 0 ] && echo "cut resistance test: PASS" || echo "cut resistance test: FAIL"
exit $status
