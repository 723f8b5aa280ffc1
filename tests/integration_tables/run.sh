#!/bin/sh
# Integration tables on a small block, then on an abstract with a moved pin, a model without clock tree paths,
# a DEF without pins and a missing scan table
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/rasbora_loc/checks/test_integration_tables}
rm -rf "$work"
mkdir -p "$work"
status=0

cat > "$work/good.def" <<'DEF'
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 750 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 26460 FS DO 750 BY 1 STEP 480 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -100000 ) ( 2000 100000 )
        + LAYER TopMetal1 ( 98800 -100000 ) ( 102800 100000 )
        + FIXED ( 100000 150000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -100000 ) ( 2000 100000 )
        + FIXED ( 150000 150000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 200160 299640 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 150000 ) N ;
END PINS
END DESIGN
DEF

write_lef() {
    cat > "$2" <<LEF
VERSION 5.8 ;
MACRO tiny
  CLASS BLOCK ;
  SIZE 400 BY 300 ;
  PIN VDD
    PORT
      LAYER TopMetal1 ;
        RECT 98 50 102 250 ;
        RECT 198.8 50 202.8 250 ;
    END
  END VDD
  PIN VSS
    PORT
      LAYER TopMetal1 ;
        RECT 148 50 152 250 ;
    END
  END VSS
  PIN clk
    PORT
      LAYER Metal4 ;
        RECT $1 299.28 $(awk "BEGIN { print $1 + 0.2 }") 300 ;
    END
  END clk
  PIN data_in[0]
    PORT
      LAYER Metal3 ;
        RECT 0 149.9 0.72 150.1 ;
    END
  END data_in[0]
END tiny
END LIBRARY
LEF
}

write_liberty() {
    cat > "$2" <<LIB
library (tiny) {
  lu_table_template(slew) {
    variable_1 : input_net_transition;
    index_1("0,1");
  }
  cell (tiny) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.01;
      timing() {
        timing_sense : positive_unate;
        timing_type : $1;
        cell_rise(slew) {
          values("1.0,2.0");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(slew) {
          values("1.5,2.5");
        }
      }
    }
  }
}
LIB
}

write_lef 200.06 "$work/good.lef"
write_lef 210.06 "$work/moved.lef"
write_liberty min_clock_tree_path "$work/good.lib"
write_liberty combinational "$work/no_tree.lib"
printf 'scan_shift_sim:     0       4        0       4  clk\n' > "$work/scan.log"
sed '/^PINS/,/^END PINS/d' "$work/good.def" > "$work/no_pins.def"

tables() {
    python3 scripts/integration_tables.py --design tiny --def "$1" --lef "$2" --liberty slow "$3" --scan "$4" \
        --tm2-width 10 --tm2-pitch 201.6 --tm2-first VDD 75.6 --tm2-first VSS 176.4 \
        --out "$work/tables.rst" --pins "$work/pins.csv"
}

expect_failure() {
    name=$1
    message=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    result=$?
    if [ $result -eq 0 ] || ! grep -q "FAIL.*$message" "$work/$name.log"; then
        echo "integration tables test: FAIL $name: expected a failure with '$message', got exit $result:"
        tail -n 3 "$work/$name.log"
        status=1
    else
        echo "integration tables test: ok $name $(grep "FAIL" "$work/$name.log" | head -n 1)"
    fi
}

if tables "$work/good.def" "$work/good.lef" "$work/good.lib" "$work/scan.log" > "$work/good.log" 2>&1 \
    && grep -q "^clk *rise *slow *1.000 / 1.500 *1.300 / 1.800" "$work/tables.rst" \
    && grep -q "^north *clk *1 *Metal4 *200.16" "$work/tables.rst" \
    && grep -q "^VDD *TopMetal1 *2 *100.00 to 200.80 *100.80 *4.00" "$work/tables.rst"; then
    echo "integration tables test: ok good block"
else
    echo "integration tables test: FAIL the good block gave no or wrong tables:"
    tail -n 3 "$work/good.log"
    status=1
fi
expect_failure moved_pin "other shapes" tables "$work/good.def" "$work/moved.lef" "$work/good.lib" "$work/scan.log"
expect_failure no_tree "no rising min_clock_tree_path" tables "$work/good.def" "$work/good.lef" "$work/no_tree.lib" \
    "$work/scan.log"
expect_failure no_pins "has no pins" tables "$work/no_pins.def" "$work/good.lef" "$work/good.lib" "$work/scan.log"
expect_failure no_scan "cannot read" tables "$work/good.def" "$work/good.lef" "$work/good.lib" "$work/none.log"

[ $status -eq 0 ] && echo "integration tables test: PASS"
exit $status
