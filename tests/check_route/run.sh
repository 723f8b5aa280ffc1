#!/bin/sh
# The route check must pass on clean reports, fail on a router violation, an unrouted net or a negative slack, and
# pass again once the pending list names the miss.
set -e
cd "$(dirname "$0")/../.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

: > "$scratch/drc.rpt"
echo "after repair: setup WNS 0.100 ns, TNS 0.00 ns, hold WNS 0.050 ns" > "$scratch/summary.rpt"
echo "unrouted nets: 0" > "$scratch/unrouted.rpt"
for corner in slow typ fast; do
  echo "$corner: setup WNS 0.200 ns, TNS 0.00 ns, hold WNS 0.010 ns, TNS 0.00 ns" > "$scratch/timing_$corner.rpt"
done
: > "$scratch/pending"
python3 scripts/check_route.py "$scratch/drc.rpt" "$scratch/summary.rpt" "$scratch/unrouted.rpt" "$scratch/timing_" "$scratch/pending" \
  > "$scratch/clean.log" || { cat "$scratch/clean.log"; echo "route check test: clean reports fail"; exit 1; }

printf 'violation type: Short\n\tsrcs: a b\n' > "$scratch/drc.rpt"
echo "fast: setup WNS 1.000 ns, TNS 0.00 ns, hold WNS -0.020 ns, TNS -0.10 ns" > "$scratch/timing_fast.rpt"
printf 'unrouted nets: 1\nn_42\n' > "$scratch/unrouted.rpt"
if python3 scripts/check_route.py "$scratch/drc.rpt" "$scratch/summary.rpt" "$scratch/unrouted.rpt" "$scratch/timing_" "$scratch/pending" \
  > "$scratch/bad.log"; then
  echo "route check test: a violation, an open net and a hold miss pass"
  exit 1
fi
grep FAIL "$scratch/bad.log"

grep -q "UNLISTED route_open" "$scratch/bad.log" || { cat "$scratch/bad.log"; echo "route check test: open net not seen"; exit 1; }
printf 'route_drc  one short\nroute_open  one net\nroute_hold  -0.020 ns at fast\n' > "$scratch/pending"
python3 scripts/check_route.py "$scratch/drc.rpt" "$scratch/summary.rpt" "$scratch/unrouted.rpt" "$scratch/timing_" "$scratch/pending" \
  > "$scratch/listed.log" || { cat "$scratch/listed.log"; echo "route check test: listed misses fail"; exit 1; }
echo "route check test: PASS"
