#!/bin/sh
# Builds the data path testbench and runs the scenarios against the reference arithmetic.
# Usage: tests/unit/run_datapath.sh [BUILD_DIR] [LANES]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
lanes=${2:-12}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build/lanes$lanes"
cd "$build/lanes$lanes"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module datapath_tb -DFUNCTIONAL \
  --x-initial unique --x-assign unique \
  -GLANES=$lanes -o datapath_tb \
  "$root/tests/unit/datapath_tb.sv" "$root/tests/unit/cell_models.sv" "$root"/rtl/*.sv \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > build.log 2>&1 \
  || { tail -20 build.log; exit 1; }
status=0
for scenario in basic calibration short saturate lanes mixed switch; do
  python3 "$root/tests/unit/datapath_check.py" make $scenario $scenario.stim --lanes $lanes --seed 3
  ./obj_dir/datapath_tb +stimulus=$scenario.stim +log=$scenario.log +verilator+rand+reset+2 +verilator+seed+7 > $scenario.out 2>&1
  printf '%-12s ' $scenario
  python3 "$root/tests/unit/datapath_check.py" compare $scenario.stim $scenario.log --lanes $lanes || status=1
done
exit $status
