#!/bin/sh
# Formal check of the restart request across both resets and both clocks
# usage: tests/restart_proof/run.sh BUILD_FOLDER [RTL_FOLDER [token-only]]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_FOLDER [RTL_FOLDER [token-only]]"
  exit 2
fi
mkdir -p "$1"
build=$(cd "$1" && pwd)
rtl=$(cd "${2:-$root/rtl}" && pwd)
defines=""
probes="connect -nounset -set probe_synced u_register_file.synced"
proofs="expression:prove safety:prove liveness:prove_two reach:reach"
if [ "${3:-}" = "token-only" ]; then
  defines="-DTOKEN_ONLY_SNAPSHOT"
  probes=""
  proofs="expression:prove safety:prove"
fi

# Time bound of each proof in seconds
limit=${PROOF_SECONDS:-900}

# Model of one property set: $1 name, $2 more defines
build_model() {
  yosys -q -l "$build/$1.model.log" -p "
    read -formal $defines $2 $rtl/reset_sync.sv $rtl/sync_cell.sv $rtl/register_file.sv
    read -formal $defines $2 $rtl/config_crossing.sv $rtl/status_crossing.sv $rtl/input_stage.sv
    read -formal $defines $2 $here/restart_proof.sv
    hierarchy -top restart_proof
    proc
    flatten
    connect -nounset -set probe_chirp_now u_input_stage.chirp_now
    connect -nounset -set probe_restart_now u_input_stage.restart_now
    connect -nounset -set probe_restart_held u_input_stage.restart_pending_q
    connect -nounset -set probe_copy_load u_config_crossing.load_q
    connect -nounset -set probe_copy_capture u_config_crossing.capture
    $probes
    prep -top restart_proof
    check -assert
    opt -full
    dffunmap
    opt_clean
    write_rtlil $build/$1.clocked.il" > /dev/null
  python3 "$here/clock_enables.py" "$build/$1.clocked.il" "$build/$1.il"
}

# One proof in the background: $1 model, $2 task
start_proof() {
  (
    start=$(date +%s)
    status=0
    PROOF_MODEL="$build/$1.il" timeout "$limit" sby -f -d "$build/$1_$2" "$here/restart_proof.sby" "$2" \
      > "$build/$1_$2.log" 2>&1 || status=$?
    echo "$status $(( $(date +%s) - start ))" > "$build/$1_$2.result"
  ) &
}

# An undecided proof fails like a failed one. Every assertion of the reachability model must fail.
check_proof() {
  read status seconds < "$build/$1_$2.result"
  if [ "$2" = reach ]; then
    found=$(grep -c "^ *reach_[a-z_]*: assert" "$here/restart_proof.sv")
    if grep -q "Properties: *All = $found\. *Proved = 0\. *Disproved = $found\." "$build/$1_$2/engine_0/logfile.txt"; then
      echo "reachability: all $found cases reached in $seconds s"
      return 0
    fi
    grep "Properties:" "$build/$1_$2/engine_0/logfile.txt" || true
    echo "FAIL: reachability, not all $found cases reached after $seconds s (see $build/$1_$2.log)"
    return 1
  fi
  if [ "$status" -eq 0 ] && grep -q "DONE (PASS" "$build/$1_$2.log"; then
    echo "proof $1 passed in $seconds s"
    return 0
  fi
  grep -e "summary: *failed" -e "DONE" "$build/$1_$2.log" | tail -n 6
  trace=$(ls "$build/$1_$2"/engine_*/trace*.vcd 2>/dev/null | head -n 1)
  if [ -n "$trace" ]; then
    python3 "$here/timeline.py" "$trace"
  fi
  if [ "$status" -eq 124 ]; then
    echo "FAIL: proof $1 undecided after $seconds s"
  else
    echo "FAIL: proof $1 after $seconds s (see $build/$1_$2.log)"
  fi
  return 1
}

cd "$build"
rm -f ./*.result
build_model expression "-DEXPRESSION"
build_model safety ""
if [ -z "$defines" ]; then
  build_model liveness "-DLIVENESS"
  build_model reach "-DREACH"
fi
for proof in $proofs; do
  start_proof ${proof%:*} ${proof#*:}
done
wait
failed=0
for proof in $proofs; do
  check_proof ${proof%:*} ${proof#*:} || failed=1
done
if [ $failed -ne 0 ]; then
  echo "FAIL: restart proof"
  exit 1
fi
echo "restart proof passed"
