#!/bin/sh
# The floorplan check must pass on the placed DEF and fail on each broken copy of it.
set -e
cd "$(dirname "$0")/../.."
placed=${1:-build/rasbora_loc/place.def}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

python3 scripts/check_floorplan.py "$placed" > "$scratch/good.log" || {
    cat "$scratch/good.log"
    echo "floorplan test: the check fails on the placed DEF"
    exit 1
}

for fault in sram pin; do
    python3 tests/floorplan/break_def.py $fault "$placed" "$scratch/$fault.def"
    if python3 scripts/check_floorplan.py "$scratch/$fault.def" > "$scratch/$fault.log"; then
        echo "floorplan test: the check passes a DEF with a broken $fault"
        exit 1
    fi
    grep FAIL "$scratch/$fault.log" | sed "s/^/$fault: /"
done
echo "floorplan test: PASS"
