#!/bin/sh
# Bound checkers on the directed test: they pass on the RTL and each fires on a copy of the RTL with its fault.
# Usage: tests/rls_hold/run.sh [BUILD_DIR]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/rls_hold}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1] + '/design.json'))['files']))" "$root")
rm -rf "$build"
mkdir -p "$build"

# $1 name, $2 file under rtl/, $3 its changes (empty for none), one "old => new" a line, \n for a new line
variant() {
  mkdir -p "$build/$1/rtl"
  cp "$root"/rtl/*.sv "$build/$1/rtl/"
  if [ -n "$2" ]; then
    python3 - "$build/$1/rtl/$2" "$3" <<'EOF'
import sys
path, changes = sys.argv[1], sys.argv[2]
text = open(path).read()
for change in changes.splitlines():
    old, new = change.split(" => ")
    if old not in text:
        sys.exit(f"fault not placed: {old!r} is not in {path}")
    text = text.replace(old, new.replace("\\n", "\n"))
open(path, "w").write(text)
EOF
  fi
  rtl=""
  for file in $files; do
    rtl="$rtl $build/$1/$file"
  done
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module rls_hold_tb -Mdir "$build/$1/obj_dir" -o rls_hold_tb \
    "$root/tests/rls_hold/rls_hold_tb.sv" "$root/tests/unit/cell_models.sv" $rtl "$root/tb/rasbora_loc_checks.sv" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/$1/build.log" 2>&1 || { tail -n 20 "$build/$1/build.log"; return 1; }
  (cd "$root" && "$build/$1/obj_dir/rls_hold_tb" +verilator+rand+reset+2 > "$build/$1/run.log" 2>&1) || true
}

status=0

variant clean "" ""
if tail -n 5 "$build/clean/run.log" | grep -q "BENCH PASS" && ! grep -q "Error" "$build/clean/run.log"; then
  echo "clean RTL: $(grep "^samples" "$build/clean/run.log")"
else
  echo "FAIL clean RTL, see $build/clean/run.log"
  status=1
fi

# $1 name, $2 message that must appear
expect_fire() {
  if grep -q "$2" "$build/$1/run.log"; then
    echo "fault $1: $(grep -m 1 "$2" "$build/$1/run.log")"
  else
    echo "FAIL fault $1 passed, '$2' missing from $build/$1/run.log"
    status=1
  fi
}

variant lambda rasbora_loc.sv ".lambda(sample_lambda), => .lambda(u_input_stage.applied_q[29:14]),"
expect_fire lambda "RLS input hold: lambda changed"

variant profile rasbora_loc.sv ".rx_valid(port_rx_valid[CHANNEL] & sample_accept), => .rx_valid(port_rx_valid[CHANNEL]),"
expect_fire profile "Profile hold: c or d changed"

variant copy gain_distribution.sv "logic [143:0] held_gain_q; => logic [143:0] held_gain_q;\\n  logic late_copy_q;\\n  always_ff @(posedge clk) late_copy_q <= sample_valid && sample_even;
end else if (sample_valid && sample_even) begin => end else if (late_copy_q) begin"
expect_fire copy "Gain copy: the copy differs"

variant gain rls_engine.sv "end else if (count == 5'd23 && !restart) begin => end else if ((count == 5'd23 || count == 5'd27) && !restart) begin"
expect_fire gain "RLS gain hold: gain changed"

exit $status
