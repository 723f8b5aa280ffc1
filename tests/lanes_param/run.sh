#!/bin/sh
# Lane counts at elaboration: 12 and 6 elaborate, 7 to 11 stop with the design's message in every front end
# Usage: tests/lanes_param/run.sh [BUILD_DIR]
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/lanes_param}
rm -rf "$build"
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1] + '/design.json'))['files']))" "$root") \
  || exit 1

# $1 front end, $2 lane count, $3 log
# Synthesis and the simulator elaborate through make, which holds their command lines. Verilator's lint runs
# without -Wno-fatal, because it reports $fatal at elaboration as a warning.
elaborate() {
  if [ "$1" = lint ]; then
    (cd "$root" && verilator --lint-only --top-module rasbora_loc -GLANES=$2 tests/lanes_param/cells.sv $rtl) \
      > "$3" 2>&1
  else
    make -s --no-print-directory -C "$root" elaborate-$1 ELABORATION_LANES=$2 ELABORATION_LOG="$3" \
      > "$3.make" 2>&1
  fi
}

passed=0
failed=0
for lanes in 6 7 8 9 10 11 12; do
  message="LANES is $lanes, but only 12 and 6 are supported"
  for front in synthesis simulation lint; do
    log=$build/${front}_$lanes.log
    elaborate $front $lanes "$log"
    status=$?
    case $lanes in
      6|12)
        if [ $status -eq 0 ]; then
          verdict=elaborated
        else
          verdict="FAIL: exit $status, see $log"
        fi
        ;;
      *)
        if [ $status -eq 0 ]; then
          verdict="FAIL: elaborated, see $log"
        elif grep -qF "$message" "$log" 2> /dev/null; then
          verdict=refused
        else
          verdict="FAIL: exit $status without the lane count message, see $log"
        fi
        ;;
    esac
    case $verdict in
      FAIL*) failed=$((failed + 1)) ;;
      *) passed=$((passed + 1)) ;;
    esac
    printf 'LANES=%-3s %-11s %s\n' $lanes $front "$verdict"
  done
done

echo "lanes_param: $passed passed, $failed failed"
[ $failed -eq 0 ]
