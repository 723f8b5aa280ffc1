#!/usr/bin/env python3
"""Write the views of a small block for the check of the views: a full set that agrees, or one with a fault."""

import argparse
import os

import klayout.db as db

DESIGN = "tiny"
CORNERS = {"slow": 1.0, "typ": 0.7, "fast": 0.5}
LOAD = 0.020
PIN_LOAD = 0.002
DERATE = {"max": 1.05, "min": 0.95}
SDC = f"""create_clock -name clk -period 10.0 [get_ports clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_load {LOAD} [all_outputs]
set_input_delay -clock clk -max 2.0 [get_ports d*]
set_input_delay -clock clk -min 0.0 [get_ports d*]
set_output_delay -clock clk -max 2.0 [get_ports q]
set_output_delay -clock clk -min 0.0 [get_ports q]
"""

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("case", choices=["good", "lef_pin", "liberty_arc", "shifted", "missing_gds", "no_rows",
                                     "shift_only"])
parser.add_argument("target", help="folder that receives views/, reports/, constraints/ and tech.lef")
args = parser.parse_args()
views, reports, constraints = (os.path.join(args.target, name) for name in ("views", "reports", "constraints"))
for folder in (views, reports, constraints):
    os.makedirs(folder, exist_ok=True)


def write(path, text):
    with open(path, "w") as file:
        file.write(text)


# Model times at zero slew: checks at the first table point, delays along the load axis
def setup(scale, bit, edge):
    return round((0.30 + 0.01 * bit + (0.02 if edge == "fall" else 0.0)) * scale, 5)


def hold(scale, bit, edge):
    return round((0.10 + 0.01 * bit + (0.01 if edge == "fall" else 0.0)) * scale, 5)


def delay(scale, early, edge, load):
    return round((1.20 + (0.05 if edge == "fall" else 0.0) - (0.01 if early else 0.0) + 2.0 * load) * scale, 5)


# Technology and abstract LEF
write(f"{args.target}/tech.lef", "".join(f"LAYER {name}\n  TYPE ROUTING ;\nEND {name}\n\n"
                                          for name in ("Metal1", "Metal3", "TopMetal1")))
pins = {"clk": "INPUT", "d[0]": "INPUT", "d[1]": "INPUT", "q": "OUTPUT"}
lef = [f"VERSION 5.8 ;\nMACRO {DESIGN}\n  CLASS BLOCK ;\n  SIZE 50 BY 50 ;\n"]
for number, (name, direction) in enumerate(pins.items()):
    if args.case == "lef_pin" and name == "d[1]":
        continue
    lef.append(f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal3 ;\n"
               f"        RECT 0 {10 * number} 0.5 {10 * number + 0.5} ;\n    END\n  END {name}\n")
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    lef.append(f"  PIN {name}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER TopMetal1 ;\n"
               f"        RECT 10 10 12 40 ;\n    END\n  END {name}\n")
lef.append(f"  OBS\n    LAYER Metal1 ;\n      RECT 0 0 50 50 ;\n  END\nEND {DESIGN}\n\nEND LIBRARY\n")
write(f"{views}/{DESIGN}.lef", "".join(lef))

# Netlists without and with the physical cells and supplies
header = f"module {DESIGN} (clk,\n    d,\n    q);\n input clk;\n input [1:0] d;\n output q;\n\n"
cells = " sg13g2_dfrbpq_1 q_reg (.CLK(clk),\n    .D(d[0]),\n    .Q(q));\n"
write(f"{views}/{DESIGN}.v", header + cells + "endmodule\n")
write(f"{views}/{DESIGN}_physical.v",
      header.replace("q);", "q,\n    VDD,\n    VSS);").replace(" output q;\n", " output q;\n inout VDD;\n inout VSS;\n")
      + cells + " sg13g2_fill_1 FILLER_0_0 (.VDD(VDD),\n    .VSS(VSS));\nendmodule\n")


# Timing models and parasitics, one per corner
def table(kind, template, values):
    rows = ", \\\n          ".join(f'"{", ".join(f"{value:.5f}" for value in row)}"' for row in values)
    return f"        {kind}({template}) {{\n          values({rows});\n        }}\n"


for corner, scale in CORNERS.items():
    text = [f'library ({DESIGN}_{corner}) {{\n  time_unit : "1ns";\n  capacitive_load_unit (1,pf);\n',
            "  lu_table_template(check) {\n    variable_1 : related_pin_transition;\n"
            '    variable_2 : constrained_pin_transition;\n    index_1("0, 0.1");\n    index_2("0, 0.1");\n  }\n',
            "  lu_table_template(drive) {\n    variable_1 : input_net_transition;\n"
            f'    variable_2 : total_output_net_capacitance;\n    index_1("0, 0.1");\n'
            f'    index_2("{PIN_LOAD}, 0.1");\n  }}\n',
            "  type (d) {\n    base_type : array;\n    data_type : bit;\n    bit_width : 2;\n    bit_from : 1;\n"
            "    bit_to : 0;\n  }\n",
            f'  cell ("{DESIGN}") {{\n    pg_pin("VDD") {{\n      pg_type : primary_power;\n    }}\n'
            '    pg_pin("VSS") {\n      pg_type : primary_ground;\n    }\n'
            '    pin("clk") {\n      direction : input;\n      clock : true;\n    }\n'
            '    bus("d") {\n      bus_type : d;\n      direction : input;\n']
    for bit in (1, 0):
        text.append(f'    pin("d[{bit}]") {{\n      direction : input;\n')
        for check, function in (("setup", setup), ("hold", hold)):
            if args.case == "liberty_arc" and corner == "slow" and check == "setup" and bit == 0:
                continue
            # A port budgeted in shift mode alone has no arc in models made under the functional constraints
            if args.case == "shift_only" and bit == 0:
                continue
            text.append(f'      timing() {{\n        related_pin : "clk";\n        timing_type : {check}_rising;\n')
            for edge in ("rise", "fall"):
                value = function(scale, bit, edge)
                text.append(table(f"{edge}_constraint", "check", [[value, value + 0.02], [value - 0.01, value]]))
            text.append("      }\n")
        text.append("    }\n")
    text.append(f'    }}\n    pin("q") {{\n      direction : output;\n      capacitance : {PIN_LOAD};\n')
    for early in (True, False):
        condition = '        sdf_cond : "1\'b1";\n' if early else ""
        text.append(f'      timing() {{\n        related_pin : "clk";\n        timing_type : rising_edge;\n'
                    f'{condition}')
        for edge in ("rise", "fall"):
            row = [delay(scale, early, edge, load - PIN_LOAD) for load in (PIN_LOAD, 0.1)]
            text.append(table(f"cell_{edge}", "drive", [row, [value + 0.05 for value in row]]))
        text.append("      }\n")
    text.append("    }\n  }\n}\n")
    write(f"{views}/{DESIGN}_{corner}.lib", "".join(text))

    write(f"{views}/{DESIGN}_{corner}.spef",
          f'*SPEF "ieee 1481-1999"\n*DESIGN "{DESIGN}"\n*BUS_DELIMITER []\n\n*NAME_MAP\n*1 clk\n*2 q\n\n'
          "*PORTS\n*1 I\nd[0] I\nd[1] I\n*2 O\n\n*D_NET *1 0.001\n*END\n")

    # Port timing of the layout, as the model gives it
    rows = ["# direction port clock clock_edge check data_edge time_ns"]
    if args.case != "no_rows":
        for bit in (0, 1) if args.case != "shift_only" else (1,):
            for edge in ("rise", "fall"):
                rows.append(f"input d[{bit}] clk rise setup {edge} {setup(scale, bit, edge):.5f}")
                rows.append(f"input d[{bit}] clk rise hold {edge} {hold(scale, bit, edge):.5f}")
        for check in ("max", "min"):
            for edge in ("rise", "fall"):
                time = delay(scale, check == "min", edge, LOAD) * DERATE[check]
                if args.case == "shifted" and corner == "typ" and check == "max" and edge == "rise":
                    time += 0.050
                rows.append(f"output q clk rise {check} {edge} {time:.5f}")
    write(f"{reports}/ports_{corner}.rpt", "\n".join(rows) + "\n")

# Constraints of both modes, and their hand-off copies
for mode in ("func", "shift"):
    text = SDC
    if args.case == "shift_only" and mode == "func":
        text = SDC.replace("[get_ports d*]", "[get_ports {d[1]}]")
    write(f"{constraints}/{mode}.sdc", text)
    write(f"{views}/{mode}.sdc", text)

# Layout with a label on each pin
if args.case != "missing_gds":
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(DESIGN)
    metal3_label = layout.layer(30, 25)
    topmetal1_label = layout.layer(126, 25)
    for number, name in enumerate(pins):
        top.shapes(metal3_label).insert(db.DText(name, db.DTrans(db.DVector(0.2, 10 * number + 0.2))))
    for name in ("VDD", "VSS"):
        top.shapes(topmetal1_label).insert(db.DText(name, db.DTrans(db.DVector(11, 20))))
    layout.write(f"{views}/{DESIGN}.gds")
