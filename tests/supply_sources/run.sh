#!/bin/sh
# The feed points must follow the straps: a moved strap changes them, and a DEF without straps fails.
set -e
cd "$(dirname "$0")/../.."
scratch=${1:-$(mktemp -d)}
mkdir -p "$scratch"

write_def() {
    cat > "$2" <<DEF
VERSION 5.8 ;
DESIGN test ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 500000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( $1 20000 ) ( $1 480000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 200000 20000 ) ( 200000 480000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 100000 20000 ) ( 100000 480000 ) ;
END SPECIALNETS
END DESIGN
DEF
}

sources() {
    python3 scripts/supply_sources.py --def "$1" --width 10 --pitch 201.6 --first VDD 75.6 --first VSS 176.4 \
        --out "$2" > "$2.log"
}

write_def 50000 "$scratch/good.def"
write_def 60000 "$scratch/moved.def"
sources "$scratch/good.def" "$scratch/good.toml"
sources "$scratch/moved.def" "$scratch/moved.toml"
grep -q '"TopMetal1", 50.00, 75.60' "$scratch/good.toml" || {
    echo "supply sources test: no feed point at the first crossing"; exit 1; }
test "$(grep -c '\["TopMetal1"' "$scratch/good.toml")" -eq 8 || {
    echo "supply sources test: expected 8 feed points"; cat "$scratch/good.toml"; exit 1; }
if cmp -s "$scratch/good.toml" "$scratch/moved.toml"; then
    echo "supply sources test: a moved strap leaves the feed points unchanged"; exit 1
fi

sed '/VSS/,/;$/d' "$scratch/good.def" > "$scratch/no_vss.def"
if sources "$scratch/no_vss.def" "$scratch/no_vss.toml"; then
    echo "supply sources test: a DEF without VSS straps passes"; exit 1
fi
grep FAIL "$scratch/no_vss.toml.log"
echo "supply sources test: PASS"
