#!/bin/sh
# Formal proofs of the two surviving mutants, rebuilt from rtl/ on every run
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
work=${1:-$root/build/mutants}

fail() {
  echo "mutant proofs: FAIL ($1)"
  exit 1
}

command -v sby > /dev/null || fail "sby not found"
command -v python3 > /dev/null || fail "python3 not found"

# sources
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
rm -rf "$work/m98" "$work/m28"
python3 "$here/make_sources.py" "$root/rtl" "$here" "$work" || fail "source edits"

# sby files
m98_files="sync_cell.sv sync_cell_m98.sv reset_sync.sv status_crossing.sv status_crossing_m98.sv
status_unit.sv status_unit_m98.sv miter98.sv"
m28_files="rls_mac.sv rls_reciprocal.sv rls_engine_lemma.sv"

write_m98() {
  cat > "$work/m98/$1.sby" << END
[options]
mode prove
multiclock on
timeout 600

[engines]
abc pdr

[script]
read -formal -D$2 $(echo $m98_files)
prep -top miter98

[files]
$(printf '%s\n' $m98_files)
END
}

# The multiply-accumulate units and the reciprocal are cut free, so the lemma holds for any value they return.
write_m28() {
  cat > "$work/m28/$1.sby" << END
[options]
mode prove
timeout 600

[engines]
abc pdr

[script]
read -formal $2 $(echo $m28_files)
hierarchy -top rls_engine
cutpoint t:rls_mac t:rls_reciprocal
prep -top rls_engine

[files]
$(printf '%s\n' $m28_files)
END
}

write_m98 m98_functional FUNCTIONAL_MODE
write_m98 m98_scan_mode SCAN_MODE
write_m28 m28_cycle13 ""
write_m28 m28_cycle12 -DSHADOW_AT_12

# cases
status=0

run_case() {
  start=$(date +%s)
  (cd "$work/$2" && sby -f "$1.sby" > "$1.log" 2>&1)
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/$2/$1.log" | tail -n 1)
  [ -n "$result" ] || result=ERROR
  seconds=$(($(date +%s) - start))
  if [ "$result" = "$3" ]; then
    verdict=ok
  else
    verdict="UNEXPECTED, see $work/$2/$1.log"
    status=1
  fi
  printf '%-16s %-7s expected %-5s %4d s  %s\n' "$1" "$result" "$3" "$seconds" "$verdict"
}

# A proof counts only if its control fails, which shows that the property can see the mutant.
run_case m98_functional m98 PASS
run_case m98_scan_mode m98 FAIL
run_case m28_cycle13 m28 PASS
run_case m28_cycle12 m28 FAIL

if [ $status -eq 0 ]; then
  echo "mutant proofs: PASS"
else
  echo "mutant proofs: FAIL"
fi
exit $status
