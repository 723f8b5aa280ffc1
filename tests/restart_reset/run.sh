#!/bin/sh
# Restart requests across a reset of one side: the sweeps and random runs pass on the RTL of the checkout and
# fail on a copy of it with the old restart path, and a random run fails on a copy that loses every request.
# Usage: tests/restart_reset/run.sh BUILD_DIR
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "${1:?usage: tests/restart_reset/run.sh BUILD_DIR}" && cd "$1" && pwd)
seeds="1 2 3 4 5 6"
cd "$root"
kit=$(echo 'source flow/config.tcl; puts $::pdk_dir' | tclsh)
sram=$kit/libs.ref/sg13g2_sram/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
for model in "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  test -f "$model" || { echo "restart_reset: FAIL missing $model"; exit 1; }
done
rm -rf "$build"
mkdir -p "$build"

# RTL copies
mkdir -p "$build/new"
cp -r rtl "$build/new/"

# $1 variant, $2 patch
patched_copy() {
  mkdir -p "$build/$1"
  cp -r rtl "$build/$1/"
  patch -p1 --batch --forward --quiet -d "$build/$1" < "$2" > "$build/$1/patch.log" 2>&1 \
    || { cat "$build/$1/patch.log"; echo "restart_reset: FAIL $2 not applied"; exit 1; }
}

patched_copy old tests/restart_reset/old_restart_path.patch
patched_copy stuck tests/restart_reset/stuck_sync.patch
patched_copy early tests/restart_reset/early_copy.patch

# $1 variant
build_bench() {
  rtl=""
  for file in $files; do
    rtl="$rtl $build/$1/$file"
  done
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module restart_reset_tb -Mdir "$build/$1/obj_dir" -o restart_reset_tb \
    tests/restart_reset/restart_reset_tb.sv tests/unit/cell_models.sv $rtl \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/$1/build.log" 2>&1 \
    || { tail -n 20 "$build/$1/build.log"; echo "restart_reset: FAIL build of $1"; exit 1; }
}

# $1 variant, $2 log name, then plusargs
run_bench() {
  variant=$1
  name=$2
  shift 2
  "$build/$variant/obj_dir/restart_reset_tb" +verilator+rand+reset+2 "$@" > "$build/$variant/$name.log" 2>&1 || true
}

# Restarts of a sweep, one line per case and phase: each run of offsets (or phases) with the same count
# $1 log
sweep_summary() {
  awk '
    function flush() {
      if (count != "") ranges = ranges sprintf("%s%s-%s: %s", ranges == "" ? "" : ", ", first, last, count)
    }
    /^case .*: restarts/ {
      label = $0; sub(/:.*/, "", label)
      seen = $0; sub(/.*: restarts /, "", seen); sub(/,.*/, "", seen)
      step = label; sub(/ [a-z]+ [0-9]+$/, "", label); sub(/.* /, "", step)
      if (label != group) {
        flush()
        if (group != "") print "  " group ": " ranges
        group = label; ranges = ""; count = ""
      }
      if (seen != count) { flush(); count = seen; first = step }
      last = step
    }
    END { flush(); if (group != "") print "  " group ": " ranges }' "$1"
}

# $1 variant, $2 log name; prints PASS or FAIL
verdict() {
  if [ "$(grep -e "^BENCH PASS" -e "^BENCH FAIL" "$build/$1/$2.log" | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -q -e "^ERROR" -e "%Error" "$build/$1/$2.log"; then
    echo PASS
  else
    echo FAIL
  fi
}

for variant in new old stuck early; do
  echo "build $variant"
  build_bench $variant
done

# Four simulations at a time, one thread each: both sweeps, and the random runs two by two beside them
run_bench new sweep +test=sweep &
run_bench old sweep +test=sweep &
for seed in $seeds; do
  run_bench new random_$seed +test=random +seed=$seed &
  new_run=$!
  run_bench old random_$seed +test=random +seed=$seed &
  old_run=$!
  wait $new_run $old_run
done
run_bench stuck random_1 +test=random +seed=1 &
run_bench early random_1 +test=random +seed=1
wait

status=0
for variant in new old; do
  echo "$variant RTL:"
  sweep_summary "$build/$variant/sweep.log"
  grep "sweep points" "$build/$variant/sweep.log" | sed 's/^/  /'
  echo "  sweeps: $(verdict $variant sweep)"
  for seed in $seeds; do
    log="$build/$variant/random_$seed.log"
    errors=$(grep -c "^ERROR" "$log" || true)
    echo "  random seed $seed: $(verdict $variant random_$seed), $errors errors, $(grep -m 1 requests, "$log" | cut -c 13- | sed "s/,$//")"
  done
done

if [ "$(verdict new sweep)" != PASS ]; then
  echo "restart_reset: FAIL sweeps on the RTL, see $build/new/sweep.log"
  status=1
fi
for seed in $seeds; do
  if [ "$(verdict new random_$seed)" != PASS ]; then
    echo "restart_reset: FAIL random seed $seed on the RTL, see $build/new/random_$seed.log"
    status=1
  fi
done
if [ "$(verdict old sweep)" != FAIL ] || ! grep -q "sweep points, [1-9][0-9]* failed" "$build/old/sweep.log"; then
  echo "restart_reset: FAIL sweeps passed on the old restart path, see $build/old/sweep.log"
  status=1
fi
old_failed=0
for seed in $seeds; do
  if [ "$(verdict old random_$seed)" = FAIL ] && grep -q "requests," "$build/old/random_$seed.log"; then
    old_failed=$((old_failed + 1))
  fi
done
if [ $old_failed = 0 ]; then
  echo "restart_reset: FAIL every random seed passed on the old restart path"
  status=1
fi
echo "old restart path: $old_failed of $(echo $seeds | wc -w) random seeds failed"
lost_log="$build/stuck/random_1.log"
if [ "$(verdict stuck random_1)" != FAIL ] || ! grep -q "not applied at the chirp_start" "$lost_log"; then
  echo "restart_reset: FAIL the random run did not find the lost requests, see $lost_log"
  status=1
else
  echo "lost requests: $(grep -m 1 "not applied at the chirp_start" "$lost_log")"
fi
early_log="$build/early/random_1.log"
if [ "$(verdict early random_1)" != FAIL ] || ! grep -q "before the status crossing delivered a word" "$early_log"; then
  echo "restart_reset: FAIL the random run did not find the early copies, see $early_log"
  status=1
else
  echo "early copies: $(grep -m 1 "before the status crossing delivered a word" "$early_log")"
fi
if [ $status = 0 ]; then
  echo "restart_reset: PASS"
fi
exit $status
