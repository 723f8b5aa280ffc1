#!/bin/sh
# Electromigration check on a hand-made grid of one strap and one via stack
set -u
work=${1:-build/rasbora_loc/checks/test_em}
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
rm -rf "$work"
mkdir -p "$work/good" "$work/over" "$work/broken"
status=0

# Metal5 strap 2 um wide and a Metal4 to Metal5 via of four cuts at its west end
cat > "$work/geometry.txt" <<GEOMETRY
wire VDD Metal5 0 9 100 11
via VDD Via4 4 Metal4 0 9 2 11 Metal5 0 9 2 11
GEOMETRY
header="Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
# 3 mA over 2 um and 1.2 mA over four cuts are within 2 mA/um and 0.4 mA a cut
printf '%s\n%s\n%s\n' "$header" "Metal5,1.0,10.0,Metal5,50.0,10.0,3.0e-03" "Metal4,1.0,10.0,Metal5,1.0,10.0,1.2e-03" \
    > "$work/good/VDD.current.csv"
# 5 mA over the 2 um strap is 2.5 mA/um
printf '%s\n%s\n%s\n' "$header" "Metal5,1.0,10.0,Metal5,50.0,10.0,5.0e-03" "Metal4,1.0,10.0,Metal5,1.0,10.0,1.2e-03" \
    > "$work/over/VDD.current.csv"
printf '%s\n%s\n' "$header" "Metal5,1.0,10.0,Metal5,50.0,ten,1.0e-03" > "$work/broken/VDD.current.csv"

expect() {
    wanted=$1
    message=$2
    shift 2
    python3 scripts/check_em.py --tech-lef "$lef" --geometry "$work/geometry.txt" "$@" > "$work/log" 2>&1
    result=$?
    if { [ "$wanted" = pass ] && [ $result -ne 0 ]; } || { [ "$wanted" = fail ] && [ $result -eq 0 ]; } ||
       ! grep -q "$message" "$work/log"; then
        echo "em test: FAIL expected $wanted with '$message', got exit $result:"
        tail -n 3 "$work/log"
        status=1
    else
        echo "em test: ok ($wanted) $(grep "$message" "$work/log" | head -n 1)"
    fi
}

expect pass "PASS 1 supply nets" "$work/good/VDD.current.csv"
expect fail "over the limit: VDD Metal5 (1.0, 10.0)-(50.0, 10.0), 5.000 mA over 2.000 um = 2.500" \
    "$work/over/VDD.current.csv"
expect fail "unreadable line" "$work/broken/VDD.current.csv"
expect fail "FAIL missing" "$work/VSS.current.csv"

[ $status -eq 0 ] && echo "em test: PASS"
exit $status
