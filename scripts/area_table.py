#!/usr/bin/env python3
"""Standard-cell area of the final layout by unit and by what the cells do"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_growth  # noqa: E402


def fail(message):
    print(f"area_table: FAIL {message}")
    sys.exit(1)


cell_growth.fail = fail

# Register groups that close the datapath cones
# A cell of synthesis whose every path forward ends in registers of one kind belongs to that kind. The lane
# multiplier and the RLS MAC register their partial products, and the reciprocal registers its two products with
# the sum that follows each, so those cones hold the multipliers whole and nothing else.
cone_kinds = [
    ("multiplier", r"\.u_multiplier_[ab]\.(low|high)_q\[|\.u_mac\.(rr|ii|ri|ir)_(low|high)\["
                   r"|\.u_reciprocal\.(error_3|refined_4)\["),
    ("adder", r"\.u_multiplier_[ab]\.product_q\[|\.u_mac\.acc_(re|im)\[|\.u_profile_stage\.difference_q\["),
    ("operand", r"\.u_canceller_lane\.[ab]_[pq]_q\[|\.u_mac\.op_[ab]_(re|im)\["),
]
OTHER_END = "other"

# Columns
columns = [
    ("registers", "registers (area at synthesis)", "measured"),
    ("scan", "scan swap and lockup latches", "measured"),
    ("multiplier", "multiplier partial products", "measured by cone"),
    ("operand", "operand multiplexers", "measured by cone"),
    ("adder", "adders (product sums, accumulators, differences)", "measured by cone"),
    ("logic", "other logic", "measured, the rest"),
    ("buffer synthesis", "buffers: synthesis", "measured"),
    ("buffer timing", "buffers: placement and setup repair", "measured"),
    ("buffer port", "buffers: ports", "measured"),
    ("buffer wire", "buffers: wire length", "measured"),
    ("buffer fanout", "buffers: fanout, slew and capacitance", "measured"),
    ("hold", "hold cells", "measured"),
    ("tie", "tie cells", "measured"),
    ("clock buffer", "clock tree buffers and inverters", "measured"),
    ("clock gate", "clock gates", "measured"),
    ("diode", "antenna diodes and other", "measured"),
]
added_columns = {
    "rebuffer (placement/setup repair)": "buffer timing",
    "setup repair: split/clone": "buffer timing",
    "port buffers": "buffer port",
    "design repair: wire-length buffers": "buffer wire",
    "design repair: fanout buffers": "buffer fanout",
    "design repair: slew/cap buffers": "buffer fanout",
    "hold buffers/delay cells": "hold",
    "tie cells": "tie",
    "clock tree buffers/inverters": "clock buffer",
    "clock gate copies": "clock gate",
    "lockup latches (+ tie)": "scan",
}

rows_in_order = [
    ("one lane", "g_lane[N].u_canceller_lane", 12),
    ("12 lanes", "g_lane[N].u_canceller_lane", 1),
    ("one profile stage", "g_lane[N].g_channel[M].u_profile_stage", 12),
    ("12 profile stages", "g_lane[N].g_channel[M].u_profile_stage", 1),
    ("RLS engine", "u_rls_engine", 1),
    ("gain distribution", "u_gain_distribution", 1),
    ("input stage", "u_input_stage", 1),
    ("output stage", "u_output_stage", 1),
    ("bus pipe", "u_bus_pipe", 1),
    ("rest", None, 1),
]
named_units = {unit for label, unit, share in rows_in_order if unit}


# Synthesized netlist with its connections
def read_netlist(path, masters):
    instances = {}
    pins = {}
    outputs = set()
    header = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(\s*$")
    connection = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
    port = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    name = None
    with open(path) as netlist:
        for line in netlist:
            if name is not None:
                match = connection.match(line)
                if match:
                    pins[name].append((match.group(1), match.group(2).strip().lstrip("\\").strip()))
                elif line.strip().startswith(");"):
                    name = None
                continue
            match = header.match(line)
            if match and match.group(1) in masters:
                name = match.group(2).lstrip("\\")
                instances[name] = match.group(1)
                pins[name] = []
                continue
            match = port.match(line)
            if match:
                if match.group(1):
                    high, low = int(match.group(1)), int(match.group(2))
                    outputs.update(f"{match.group(3)}[{bit}]" for bit in range(min(low, high), max(low, high) + 1))
                else:
                    outputs.add(match.group(3))
    return instances, pins, outputs


def is_clock_gate(master):
    return re.match(r"sg13g2_(slgcp|lgcp)", master) is not None


def is_buffer(master):
    return re.match(r"sg13g2_buf_", master) is not None


def is_tie(master):
    return re.match(r"sg13g2_tie(hi|lo)", master) is not None


def cone_classes(instances, pins, outputs, masters):
    """Kind of every combinational cell of synthesis from the registers and ports its paths forward end in"""
    loads = collections.defaultdict(list)
    drivers = {}
    for name, connections in pins.items():
        directions = masters[instances[name]]["pins"]
        for pin, net in connections:
            if directions.get(pin, "INPUT") == "OUTPUT":
                drivers.setdefault(name, []).append(net)
            else:
                loads[net].append(name)
    bits = {kind: 1 << index for index, (kind, pattern) in enumerate(cone_kinds)}
    bits[OTHER_END] = 1 << len(cone_kinds)
    patterns = [(kind, re.compile(pattern)) for kind, pattern in cone_kinds]

    def end_bit(name):
        master = instances[name]
        if cell_growth.is_register(master, masters) or is_clock_gate(master):
            for kind, pattern in patterns:
                if pattern.search(name):
                    return bits[kind]
            return bits[OTHER_END]
        return None

    ends = {}
    memo = {}
    for name in instances:
        ends[name] = end_bit(name)
    for start in instances:
        if ends[start] is not None or start in memo:
            continue
        # Depth first without recursion, the cells of synthesis form no loop
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            followers = [load for net in drivers.get(name, []) for load in loads.get(net, [])]
            if not expanded:
                stack.append((name, True))
                stack.extend((load, False) for load in followers
                             if ends[load] is None and load not in memo)
                continue
            mask = 0
            for net in drivers.get(name, []):
                if net in outputs:
                    mask |= bits[OTHER_END]
            for load in followers:
                mask |= ends[load] if ends[load] is not None else memo.get(load, bits[OTHER_END])
            memo[name] = mask
    kinds = {}
    for name, mask in memo.items():
        single = [kind for kind, bit in bits.items() if mask == bit and kind != OTHER_END]
        kinds[name] = single[0] if single else "logic"
    return kinds


# Reports of the build
def read_units_total(path):
    if not os.path.isfile(path):
        fail(f"missing synthesis unit report {path}")
    with open(path) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["total"] and len(words) >= 4:
                return int(words[1]), float(words[3])
    fail(f"no total line in {path}")


def read_growth_final(path):
    if not os.path.isfile(path):
        fail(f"missing growth report {path}")
    with open(path) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["final"] and len(words) >= 3:
                return int(words[1]), float(words[2])
    fail(f"no final stage line in {path}")


def unit_row(unit):
    return unit if unit in named_units else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.error = lambda message: fail(message)
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF file, repeated")
    parser.add_argument("build", help="build folder of the design (synth.v, final.def, reports/, checks/)")
    args = parser.parse_args()

    netlist_path = os.path.join(args.build, "synth.v")
    layout_path = os.path.join(args.build, "final.def")
    units_path = os.path.join(args.build, "reports", "synth", "units.rpt")
    growth_path = os.path.join(args.build, "checks", "growth.rpt")
    for path in (netlist_path, layout_path):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    synthesis_cells, synthesis_area = read_units_total(units_path)
    final_cells, final_area = read_growth_final(growth_path)
    masters = cell_growth.read_lef(args.lef)

    # Synthesis
    instances, pins, outputs = read_netlist(netlist_path, masters)
    if not instances:
        fail(f"no cell instance in {netlist_path}")
    unknown = sorted({master for master in instances.values() if master not in masters})
    if unknown:
        fail(f"masters in no LEF: {' '.join(unknown[:5])}")
    kinds = cone_classes(instances, pins, outputs, masters)
    print(f"read {netlist_path}: {len(instances)} cells", file=sys.stderr)

    # Layout
    original = set(instances)
    data = cell_growth.read_def(layout_path, lambda name: name not in original)
    if not data["instances"]:
        fail(f"no components in {layout_path}")
    final = cell_growth.Stage("final", data, masters, original)
    print(f"read {layout_path}: {len(data['instances'])} components", file=sys.stderr)

    area = collections.defaultdict(float)
    count = collections.defaultdict(int)
    synthesis_by_column = collections.defaultdict(lambda: [0, 0.0])
    final_by_column = collections.defaultdict(lambda: [0, 0.0])
    hold_at_ports = collections.Counter()
    selectors = collections.Counter()
    scan_split = collections.Counter()
    selectors_by_unit = collections.Counter()

    # Cells of synthesis, at their final size
    for name, master in instances.items():
        if cell_growth.is_macro(master, masters):
            continue
        unit = unit_row(cell_growth.unit_from_name(name) or "top-level glue")
        before = cell_growth.area_of(master, masters)
        if cell_growth.is_register(master, masters):
            column = "registers"
        elif is_clock_gate(master):
            column = "clock gate"
        elif is_buffer(master):
            column = "buffer synthesis"
        elif is_tie(master):
            column = "tie"
        else:
            column = kinds.get(name, "logic")
        synthesis_by_column[column][0] += 1
        synthesis_by_column[column][1] += before
        if name not in final.instances:
            continue
        after_master = final.instances[name]
        after = cell_growth.area_of(after_master, masters)
        if after_master == "sg13g2_a22oi_1":
            selectors[column] += 1
            selectors_by_unit[(unit, column)] += 1
        final_by_column[column][0] += 1
        final_by_column[column][1] += after
        if column == "registers":
            area[(unit, "registers")] += before
            count[(unit, "registers")] += 1
            area[(unit, "scan")] += after - before
            twin = re.sub(r"^sg13g2_(df)", r"sg13g2_s\1", master)
            if twin in masters and after_master != master:
                scan_split["swap"] += cell_growth.area_of(twin, masters) - before
                scan_split["flop sizing"] += after - cell_growth.area_of(twin, masters)
            else:
                scan_split["flop sizing"] += after - before
        else:
            area[(unit, column)] += after

    # Cells that the layout added
    for name, master in final.instances.items():
        if name in original or cell_growth.is_macro(master, masters):
            continue
        label = cell_growth.classify(name, master, masters)
        if label in (cell_growth.FILL, cell_growth.DECAP):
            continue
        column = added_columns.get(label, "diode")
        unit = unit_row(final.unit(name))
        cell_area = cell_growth.area_of(master, masters)
        area[(unit, column)] += cell_area
        count[(unit, column)] += 1
        final_by_column[column][0] += 1
        final_by_column[column][1] += cell_area
        if master == "sg13g2_a22oi_1":
            selectors[column] += 1
            selectors_by_unit[(unit, column)] += 1
        if column == "scan":
            scan_split["lockup latches"] += cell_area
        if column == "hold":
            if any(load == "PIN" for load, pin in final.real_loads(name)):
                hold_at_ports[unit] += 1

    # Main table
    headers = ["unit", "regs", "regs", "scan", "mult", "opnd", "adder", "logic", "b.syn", "b.tim", "b.port",
               "b.wire", "b.fan", "hold", "at", "hold", "tie", "clk.b", "clk.g", "other", "total"]
    units_line = ["", "cells", "mm2", "mm2", "mm2", "mm2", "mm2", "mm2", "mm2", "mm2", "mm2", "mm2", "mm2",
                  "cells", "port", "mm2", "mm2", "mm2", "mm2", "mm2", "mm2"]
    widths = [18, 6, 6] + [6] * 10 + [5, 5] + [6] * 6
    print("Standard-cell area of the final layout by unit and class, mm2 (fill, decap and SRAMs left out)\n")
    lines = [header_line(headers, widths), header_line(units_line, widths), "-" * (sum(widths) + len(widths) - 1)]
    grand = collections.defaultdict(float)
    grand_count = collections.defaultdict(int)
    keys = [key for key, label, basis in columns]
    for label, unit, share in rows_in_order:
        cells = [label, f"{count[(unit, 'registers')] / share:.0f}"]
        total = 0.0
        for key in keys:
            value = area[(unit, key)] / share
            total += value
            if share == 1:
                grand[key] += value
            if key == "hold":
                hold = count[(unit, "hold")] / share
                cells += [f"{hold:.0f}" if share == 1 else f"{hold:.1f}",
                          f"{hold_at_ports[unit] / share:.0f}" if share == 1 else f"{hold_at_ports[unit] / share:.1f}"]
            cells.append(f"{value / 1e6:.3f}")
        cells.append(f"{total / 1e6:.3f}")
        if share == 1:
            grand_count["registers"] += count[(unit, "registers")]
            grand_count["hold"] += count[(unit, "hold")]
            grand_count["at port"] += hold_at_ports[unit]
        lines.append(row_line(cells, widths))
    lines.append("-" * (sum(widths) + len(widths) - 1))
    cells = ["total", f"{grand_count['registers']}"]
    for key in keys:
        if key == "hold":
            cells += [f"{grand_count['hold']}", f"{grand_count['at port']}"]
        cells.append(f"{grand[key] / 1e6:.3f}")
    table_total = sum(grand.values())
    cells.append(f"{table_total / 1e6:.3f}")
    lines.append(row_line(cells, widths))
    print("\n".join(lines))
    print("\nRows 'one lane' and 'one profile stage' are the twelve divided by 12. 'rest' holds the small units, "
          "top-level glue,\nthe clock gates and the port buffers of scan_en and the resets.")

    # Columns, their basis and the synthesis figures behind them
    print("\nClasses: cells and area at synthesis and in the final layout, and how each is found\n")
    rows = []
    for key, label, basis in columns:
        before_count, before_area = synthesis_by_column.get(key, [0, 0.0])
        after_count, after_area = final_by_column.get(key, [0, 0.0])
        if key in ("registers", "scan"):
            after_area = grand[key]
        rows.append([label, f"{before_count}", f"{before_area / 1e6:.3f}", f"{after_count}",
                     f"{after_area / 1e6:.3f}", basis])
    rows.append(["all", f"{sum(value[0] for value in synthesis_by_column.values())}",
                 f"{sum(value[1] for value in synthesis_by_column.values()) / 1e6:.3f}",
                 f"{sum(value[0] for value in final_by_column.values())}", f"{table_total / 1e6:.3f}", ""])
    print(cell_growth.table(rows, ["class", "synth", "mm2", "final", "mm2", "basis"], [50, 7, 6, 7, 6, 20]))
    print("\nRegisters are counted with their area at synthesis; the scan column holds the area that the swap to "
          "scan\nflops added, with the lockup latches. The datapath columns hold cells of synthesis whose every "
          "path\nforward ends in one kind of register (multiplier: the registered partial products of the lane "
          "multipliers,\nthe RLS MACs and the reciprocal; operand: the operand registers in front of them; adder: "
          "the product sums,\nthe accumulators and the profile differences). Logic shared between kinds, and "
          "every other sum, is other\nlogic. Cells of synthesis that the layout removed are left out, and those it "
          "resized count at their final size.")
    print("\nScan column, um2: " + ", ".join(f"{part} {value:+.0f}" for part, value in scan_split.items()))
    print("The swap is each flop's scan twin at the drive strength of synthesis; the repair later sized some of "
          "them.")

    # sg13g2_a22oi_1
    print("\nsg13g2_a22oi_1 in the final layout by unit and class\n")
    kinds = [key for key, number in selectors.most_common()]
    rows = []
    for label, unit, share in rows_in_order:
        if share == 1:
            rows.append([label] + [f"{selectors_by_unit[(unit, key)]}" for key in kinds]
                        + [f"{sum(selectors_by_unit[(unit, key)] for key in kinds)}"])
    rows.append(["all"] + [f"{selectors[key]}" for key in kinds] + [f"{sum(selectors.values())}"])
    print(cell_growth.table(rows, ["unit"] + kinds + ["all"], [18] + [10] * (len(kinds) + 1)))

    # Agreement with the unit and growth reports
    print()
    status = 0
    synthesis_total = sum(value[1] for value in synthesis_by_column.values())
    synthesis_count = sum(value[0] for value in synthesis_by_column.values())
    layout_cells, layout_area, fill, fill_area = cell_growth.stage_totals(final, masters)
    checks = [
        ("synthesis cells", synthesis_count, synthesis_cells, 0),
        ("synthesis area um2 (LEF outlines against the unit report, to 0.1 %)", synthesis_total, synthesis_area,
         synthesis_area * 1e-3),
        ("final cells", layout_cells, final_cells, 0),
        ("final area um2", table_total, layout_area, 1.0),
        ("final area um2 (growth report, to 1000 um2)", table_total, final_area * 1e6, 500.0),
    ]
    for label, found, expected, tolerance in checks:
        verdict = "ok" if abs(found - expected) <= tolerance else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"area_table: {verdict} {label}: {found:.0f} here, {expected:.0f} in the reports")
    if status:
        print("area_table: FAIL the table does not add up to the reports")
        sys.exit(1)
    print(f"area_table: PASS {table_total / 1e6:.3f} mm2 in the final layout, {synthesis_total / 1e6:.3f} mm2 "
          f"at synthesis")


def header_line(cells, widths):
    return " ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                    for index, (text, width) in enumerate(zip(cells, widths)))


def row_line(cells, widths):
    return header_line(cells, widths)


if __name__ == "__main__":
    main()
