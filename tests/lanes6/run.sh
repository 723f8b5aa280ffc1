#!/bin/sh
# Builds the six-lane simulation and runs it on the workload vectors.
# Usage: tests/lanes6/run.sh [BUILD_DIR]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/lanes6}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$root")
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module lanes6_tb -Mdir "$build/obj_dir" -o lanes6_tb \
  "$root/tests/lanes6/lanes6_tb.sv" "$root/tests/unit/cell_models.sv" $rtl "$root/tb/rasbora_loc_checks.sv" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }
cd "$root"
"$build/obj_dir/lanes6_tb" +verilator+rand+reset+2 > "$build/lanes6.log" 2>&1 || true
grep -v "^- " "$build/lanes6.log"
tail -n 5 "$build/lanes6.log" | grep -q "BENCH PASS"
