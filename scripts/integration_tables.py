#!/usr/bin/env python3
"""Tables of the integration notes: outline, pins, supply straps, the chip's TopMetal2 grid, clocks and scan chains."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGES = ["west", "north", "east", "south"]

# Point transforms of the DEF orientations, applied to a shape's offset from the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"integration_tables: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def fmt(value):
    return f"{value:.2f}"


def span(low, high):
    return fmt(low) if abs(high - low) < 0.005 else f"{fmt(low)} to {fmt(high)}"


def table(header, rows):
    """A reStructuredText simple table."""
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


# DEF

def read_def(path):
    """Die, core and pins of a DEF; reading stops at the end of its PINS section."""
    header, pins_text, section = [], [], None
    try:
        with open(path) as stream:
            for line in stream:
                if section is None:
                    if re.match(r"\s*PINS\s+\d+", line):
                        section = "pins"
                    elif re.match(r"\s*(ROW|DIEAREA|UNITS)\b", line):
                        header.append(line)
                elif re.match(r"\s*END\s+PINS", line):
                    break
                else:
                    pins_text.append(line)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = "".join(header)

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", header)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", header)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
            for x, y, count, step in re.findall(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1"
                                                r"\s+STEP\s+(\d+)\s+0", header)]
    if not rows:
        fail(f"{path} has no horizontal ROW statements, so the core is unknown")
    heights = sorted({y for _, y, _ in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0.0)
    if row_height <= 0:
        fail(f"{path} has a single row, so the row height is unknown")
    core = (min(x for x, _, _ in rows), heights[0], max(x + width for x, _, width in rows), heights[-1] + row_height)

    pins = []
    for statement in "".join(pins_text).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", statement):
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not layers:
                continue
            if not place:
                fail(f"pin {name.group(1)} of {path} is not placed")
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation not in ORIENTATIONS:
                fail(f"pin {name.group(1)} of {path} has the unknown orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            for layer, *corners in layers:
                x1, y1 = turn(int(corners[0]), int(corners[1]))
                x2, y2 = turn(int(corners[2]), int(corners[3]))
                shapes.append((layer, (min(x1, x2) + origin_x) / scale, (min(y1, y2) + origin_y) / scale,
                               (max(x1, x2) + origin_x) / scale, (max(y1, y2) + origin_y) / scale))
        if not shapes:
            fail(f"pin {name.group(1)} of {path} has no shape")
        pins.append({"name": name.group(1), "net": net.group(1) if net else name.group(1),
                     "direction": direction.group(1) if direction else "", "use": use.group(1) if use else "SIGNAL",
                     "shapes": shapes})
    if not pins:
        fail(f"{path} has no pins")
    return die, core, pins


def edge_of(shape, die):
    layer, x1, y1, x2, y2 = shape
    if x1 <= die[0] + 0.005:
        return "west"
    if x2 >= die[2] - 0.005:
        return "east"
    if y1 <= die[1] + 0.005:
        return "south"
    if y2 >= die[3] - 0.005:
        return "north"
    return None


# LEF abstract

def read_lef(path, design):
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO\s+{re.escape(design)}\s*$(.*?)^\s*END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path} has no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        fail(f"{path} has no SIZE for {design}")
    symmetry = re.search(r"SYMMETRY\s+([^;]*);", body)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes, layer = [], None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
            if rect:
                x1, y1, x2, y2 = (float(value) for value in rect.groups())
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        pins[name] = shapes
    if not pins:
        fail(f"{path} has no pins")
    width, height = float(size.group(1)), float(size.group(2))
    blocked, layer = {}, None
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    for line in obstruction.group(1).splitlines() if obstruction else []:
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            blocked.setdefault(layer, False)
        rect = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if rect and layer:
            x1, y1, x2, y2 = (float(value) for value in rect.groups())
            if min(x1, x2) <= 0 and min(y1, y2) <= 0 and max(x1, x2) >= width and max(y1, y2) >= height:
                blocked[layer] = True
    return (width, height), symmetry.group(1).strip() if symmetry else "", pins, blocked


def compare_abstract(die, pins, lef_size, lef_pins, lef_path):
    """The abstract must have the DEF's outline and every pin shape of the DEF, and no other pin."""
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(lef_size[0] - width) > 0.005 or abs(lef_size[1] - height) > 0.005:
        fail(f"{lef_path} has SIZE {lef_size[0]} BY {lef_size[1]}, the DEF's die is {width} by {height}")
    rounded = lambda shapes: sorted((layer, *(round(value - offset, 3) for value, offset in
                                               zip(box, (die[0], die[1], die[0], die[1]))))
                                    for layer, *box in shapes)
    names = {pin["name"] for pin in pins}
    if names != set(lef_pins):
        missing = sorted(names - set(lef_pins))[:3]
        extra = sorted(set(lef_pins) - names)[:3]
        fail(f"{lef_path} and the DEF differ in pins (not in the abstract: {missing}, not in the DEF: {extra})")
    for pin in pins:
        ours = sorted((layer, *(round(value, 3) for value in box)) for layer, *box in lef_pins[pin["name"]])
        if rounded(pin["shapes"]) != ours:
            fail(f"pin {pin['name']} has other shapes in {lef_path} than in the DEF")


# Liberty timing models

def group_body(text, start):
    """Text between the brace at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail("unbalanced braces in a Liberty file")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\\"]+", text) if value]


def read_clock_pins(path):
    """{pin: {"capacitance", "period", "tree": {(type, sense, table): (index, values)}}} of the model's clock pins."""
    text = read_text(path)
    templates = {}
    for found in re.finditer(r"lu_table_template\s*\(\s*\"?([^\")]+)\"?\s*\)", text):
        body = group_body(text, found.end())
        index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        if index:
            templates[found.group(1)] = numbers(index.group(1))
    clocks = {}
    for found in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        body = group_body(text, found.end() - 1)
        if not re.search(r"\bclock\s*:\s*true\s*;", body):
            continue
        pin = {"capacitance": None, "period": None, "tree": {}}
        capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.eE+-]+)", body, re.M)
        if capacitance:
            pin["capacitance"] = float(capacitance.group(1))
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc = group_body(body, timing.end() - 1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            sense = re.search(r"timing_sense\s*:\s*(\w+)", arc)
            kind = kind.group(1) if kind else ""
            if kind == "minimum_period":
                period = re.search(r"values\s*\(\s*\"([^\"]*)\"", arc)
                pin["period"] = numbers(period.group(1))[0] if period else None
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for table_name in ("cell_rise", "cell_fall"):
                table_found = re.search(rf"{table_name}\s*\(\s*(\w+)\s*\)\s*\{{", arc)
                if not table_found:
                    continue
                values = re.search(r"values\s*\(([^)]*)\)", group_body(arc, table_found.end() - 1))
                template = table_found.group(1)
                values = numbers(values.group(1)) if values else []
                index = templates.get(template, [0.0] if len(values) == 1 else None)
                if index is None or len(index) != len(values):
                    fail(f"{path}: clock tree table of {found.group(1)} does not match its template {template}")
                pin["tree"][(kind, sense.group(1) if sense else "", table_name)] = (index, values)
        clocks[found.group(1)] = pin
    if not clocks:
        fail(f"{path} has no clock pin")
    for name, pin in clocks.items():
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if (kind, "positive_unate", "cell_rise") not in pin["tree"]:
                fail(f"{path}: clock pin {name} has no rising {kind} in the model")
    return clocks


def lookup(table, transition):
    index, values = table
    if len(index) == 1:
        return values[0]
    if transition <= index[0]:
        return values[0]
    for (x1, y1), (x2, y2) in zip(zip(index, values), zip(index[1:], values[1:])):
        if transition <= x2:
            return y1 + (y2 - y1) * (transition - x1) / (x2 - x1)
    return values[-1]


def read_skew(path):
    """[(clock, source latency, source pin, target latency, target pin, skew)] of a clock skew report."""
    text = read_text(path)
    found = []
    for block in re.split(r"^Clock\s+", text, flags=re.M)[1:]:
        clock = block.split()[0]
        source = re.search(r"(-?[\d.]+)\s+source latency\s+(\S+)", block)
        target = re.search(r"(-?[\d.]+)\s+target latency\s+(\S+)", block)
        skew = re.search(r"(-?[\d.]+)\s+setup skew", block)
        if source and target and skew:
            found.append((clock, float(source.group(1)), source.group(2), -float(target.group(1)), target.group(2),
                          float(skew.group(1))))
    if not found:
        fail(f"{path} holds no clock skew")
    return found


def read_scan(path):
    """[(chain, flops, lockups, cycles, clocks)] from the chain table that the scan shift script prints."""
    chains = []
    for line in read_text(path).splitlines():
        found = re.match(r"scan_shift_sim:\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(.*)$", line)
        if found:
            chains.append((int(found.group(1)), int(found.group(2)), int(found.group(3)), int(found.group(4)),
                           found.group(5).strip()))
    if not chains:
        fail(f"{path} holds no scan chain")
    return chains


# Tables

def bit_range(names):
    """'rx_data[383:192]' for a run of contiguous bits, 'rx_data (n bits)' otherwise, or the bare name."""
    groups = defaultdict(list)
    for name in names:
        found = re.match(r"(.*)\[(\d+)\]$", name)
        if found:
            groups[found.group(1)].append(int(found.group(2)))
        else:
            groups[name] = []
    parts = []
    for base, bits in groups.items():
        if not bits:
            parts.append(base)
        elif len(bits) == 1:
            parts.append(f"{base}[{bits[0]}]")
        elif max(bits) - min(bits) + 1 == len(bits):
            parts.append(f"{base}[{max(bits)}:{min(bits)}]")
        else:
            parts.append(f"{base} ({len(bits)} bits)")
    return ", ".join(parts)


def pin_tables(die, pins):
    signals, rows, sizes = [], [], set()
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, expected one")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            fail(f"signal pin {pin['name']} does not touch the die's edge")
        layer, x1, y1, x2, y2 = shape
        along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
        across, length = (x2 - x1, y2 - y1) if edge in ("north", "south") else (y2 - y1, x2 - x1)
        sizes.add((round(across, 3), round(length, 3)))
        signals.append((edge, along, pin["name"], layer, pin["direction"], (x1 + x2) / 2, (y1 + y2) / 2))
    if not signals:
        fail("no signal pins")

    # Runs of neighbouring pins that share a layer and the first word of their names
    for edge in EDGES:
        on_edge = sorted(signal for signal in signals if signal[0] == edge)
        runs = []
        for signal in on_edge:
            family = (signal[2].split("_")[0].split("[")[0], signal[3])
            if runs and runs[-1][0] == family:
                runs[-1][1].append(signal)
            else:
                runs.append((family, [signal]))
        for (_, layer), run in runs:
            positions = [signal[1] for signal in run]
            gaps = [b - a for a, b in zip(positions, positions[1:])]
            pitch = span(min(gaps), max(gaps)) if gaps else "-"
            rows.append([edge, bit_range([signal[2] for signal in run]), len(run), layer,
                         span(positions[0], positions[-1]), pitch])
    return signals, rows, sizes


def strap_rows(pins):
    rows, straps = [], {}
    for net in ("VDD", "VSS"):
        shapes = [shape for pin in pins if pin["net"] == net and pin["use"] in ("POWER", "GROUND")
                  for shape in pin["shapes"]]
        if not shapes:
            fail(f"no supply pin {net}")
        for layer, x1, y1, x2, y2 in shapes:
            if x2 - x1 >= y2 - y1:
                fail(f"{net} strap at x {fmt(x1)} on {layer} runs east-west, expected north-south")
        straps[net] = shapes

        # Straps of one width and length in a row, then single straps that the row splits
        by_extent = defaultdict(list)
        for layer, x1, y1, x2, y2 in shapes:
            by_extent[(layer, round(x2 - x1, 3), round(y1, 3), round(y2, 3))].append((x1 + x2) / 2)
        by_places = defaultdict(list)
        for (layer, width, y1, y2), centres in by_extent.items():
            by_places[(layer, width, tuple(sorted(round(x, 3) for x in centres)))].append((y1, y2))
        for (layer, width, centres), extents in sorted(by_places.items(), key=lambda item: item[0][2][0]):
            gaps = [b - a for a, b in zip(centres, centres[1:])]
            pitch = span(min(gaps), max(gaps)) if gaps else "-"
            lengths = ", ".join(span(y1, y2) for y1, y2 in sorted(extents))
            count = f"{len(centres)}" if len(extents) == 1 else f"{len(centres)} in {len(extents)} pieces"
            rows.append([net, layer, count, span(centres[0], centres[-1]), pitch, fmt(width), lengths])
    return straps, rows


def grid_rows(die, straps, width, pitch, firsts):
    rows, lines = [], {}
    for net, first in firsts:
        centres = []
        y = die[1] + first
        while y + width / 2 <= die[3]:
            centres.append(y)
            y += pitch
        if not centres:
            fail(f"no TopMetal2 strap of {net} fits the die")
        lines[net] = centres
        crossings = sum(1 for layer, x1, y1, x2, y2 in straps[net] for centre in centres if y1 <= centre <= y2)
        if not crossings:
            fail(f"no TopMetal2 strap of {net} crosses a {net} strap of the block")
        rows.append([net, len(centres), ", ".join(f"{centre - die[1]:.1f}" for centre in centres), fmt(width),
                     fmt(pitch), crossings])
    every = sorted(centre for centres in lines.values() for centre in centres)
    spacing = min((b - a for a, b in zip(every, every[1:])), default=None)
    return rows, (spacing - width) if spacing is not None else None


def clock_rows(models, transitions):
    rows = []
    for corner, (path, clocks) in models.items():
        for name in sorted(clocks):
            pin = clocks[name]
            for sense, label in (("positive_unate", "rise"), ("negative_unate", "fall")):
                early = pin["tree"].get(("min_clock_tree_path", sense, "cell_rise"))
                late = pin["tree"].get(("max_clock_tree_path", sense, "cell_rise"))
                if not early or not late:
                    continue
                row = [name, label, corner]
                for transition in transitions:
                    row.append(f"{lookup(early, transition):.3f} / {lookup(late, transition):.3f}")
                row.append(Path(path).name)
                rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--lef", required=True, help="abstract LEF of the views, checked against the DEF")
    parser.add_argument("--design", default="rasbora_loc")
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True,
                        help="timing model of one corner")
    parser.add_argument("--skew", nargs=2, action="append", metavar=("CORNER", "FILE"), default=[],
                        help="clock skew report of one corner")
    parser.add_argument("--scan", help="chain table printed by the scan shift script on the same netlist")
    parser.add_argument("--tm2-width", type=float, required=True, help="width of the chip's TopMetal2 straps, um")
    parser.add_argument("--tm2-pitch", type=float, required=True, help="pitch of the straps of one net, um")
    parser.add_argument("--tm2-first", nargs=2, action="append", metavar=("NET", "Y"), required=True,
                        help="net and centre line of its first TopMetal2 strap above the die's south edge, um")
    parser.add_argument("--transition", type=float, nargs="+", default=[0.0, 0.3],
                        help="input transitions at the clock pins for the insertion table, ns")
    parser.add_argument("--stamp", nargs=2, action="append", metavar=("NAME", "FILE"), default=[],
                        help="stamp file of a stage, quoted in the heading to name the build")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--pins", required=True, help="CSV with every signal pin")
    args = parser.parse_args()

    die, core, pins = read_def(args.def_file)
    lef_size, symmetry, lef_pins, blocked = read_lef(args.lef, args.design)
    compare_abstract(die, pins, lef_size, lef_pins, args.lef)
    signals, pin_table, sizes = pin_tables(die, pins)
    straps, strap_table = strap_rows(pins)
    firsts = [(net, float(y)) for net, y in args.tm2_first]
    grid_table, grid_spacing = grid_rows(die, straps, args.tm2_width, args.tm2_pitch, firsts)
    models = {corner: (path, read_clock_pins(path)) for corner, path in args.liberty}
    clock_table = clock_rows(models, args.transition)
    if not clock_table:
        fail("no rising-edge clock tree path in the timing models")

    stamps = []
    for name, path in args.stamp:
        stamps.append(f"{name} {read_text(path).split()[0][:12]}" if Path(path).exists() else f"{name} missing")
    lines = [f"Generated by scripts/integration_tables.py from {args.def_file}, {args.lef} and "
             f"{', '.join(Path(path).name for _, path in args.liberty)}"
             + (f" (stamps {', '.join(stamps)})" if stamps else "") + ".", ""]

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    lines += [".. outline", ""]
    lines += table(["Item", "Value"], [
        ["Die", f"{fmt(width)} x {fmt(height)} um"],
        ["Core", f"{fmt(core[2] - core[0])} x {fmt(core[3] - core[1])} um, from ({fmt(core[0])}, {fmt(core[1])}) "
                 f"to ({fmt(core[2])}, {fmt(core[3])})"],
        ["Abstract SIZE", f"{lef_size[0]:.2f} x {lef_size[1]:.2f} um, SYMMETRY {symmetry or 'not given'}"],
        ["Abstract OBS, whole outline", ", ".join(layer for layer, whole in blocked.items() if whole) or "none"],
        ["Abstract OBS, in part", ", ".join(layer for layer, whole in blocked.items() if not whole) or "none"],
    ])

    # Pins
    lines += ["", ".. pins", ""]
    counts = {edge: sum(1 for signal in signals if signal[0] == edge) for edge in EDGES}
    shape_text = " or ".join(f"{across:.2f} um wide and {length:.2f} um deep" for across, length in sorted(sizes))
    lines.append(f"{len(signals)} signal pins ({', '.join(f'{counts[edge]} {edge}' for edge in EDGES)}), each "
                 f"{shape_text}. Positions are pin centres from the die's south-west "
                 f"corner, x on the north and south edges, y on the west and east edges. The abstract has the same "
                 f"pins and shapes.")
    lines.append("")
    lines += table(["Edge", "Ports", "Pins", "Layer", "Position (um)", "Pitch (um)"], pin_table)

    # Supply straps
    lines += ["", ".. straps", ""]
    lines += table(["Net", "Layer", "Straps", "Centre x (um)", "Pitch (um)", "Width (um)", "y (um)"], strap_table)

    # TopMetal2 grid
    lines += ["", ".. tm2", ""]
    lines += table(["Net", "Straps", "Centre y above the die's south edge (um)", "Width (um)", "Pitch (um)",
                    "Crossings with the block's straps"], grid_table)
    if grid_spacing is not None:
        lines += ["", f"Neighbouring TopMetal2 straps of this grid are {grid_spacing:.1f} um apart, edge to edge."]

    # Clocks
    lines += ["", ".. clocks", ""]
    transitions = [f"Early / late at {value:g} ns (ns)" for value in args.transition]
    lines += table(["Pin", "Pin edge", "Corner"] + transitions + ["Model"], clock_table)
    lines += [""]
    lines += table(["Pin", "Corner", "Capacitance (pF)", "Minimum period (ns)", "Model"],
                   [[name, corner, f"{pin['capacitance']:.4f}" if pin["capacitance"] is not None else "-",
                     f"{pin['period']:.3f}" if pin["period"] is not None else "-", Path(path).name]
                    for corner, (path, clocks) in models.items() for name, pin in sorted(clocks.items())])
    if args.skew:
        skew_rows = []
        for corner, path in args.skew:
            for clock, source, source_pin, target, target_pin, skew in read_skew(path):
                skew_rows.append([clock, corner, f"{source:.2f}", source_pin, f"{target:.2f}", target_pin,
                                  f"{skew:.2f}", Path(path).name])
        lines += ["", ".. skew", ""]
        lines += table(["Clock", "Corner", "Launch (ns)", "Launch pin", "Capture (ns)", "Capture pin",
                        "Setup skew (ns)", "Report"], skew_rows)

    # Scan
    if args.scan:
        chains = read_scan(args.scan)
        lines += ["", ".. scan", ""]
        lines += table(["Chain", "Clock", "Flip-flops", "Lockup latches", "Shift cycles"],
                       [[chain, ", ".join(("inverted " + clock[:-1]) if clock.endswith("~") else clock
                                          for clock in clocks.split()), flops, lockups, cycles]
                        for chain, flops, lockups, cycles, clocks in chains])

    Path(args.out).write_text("\n".join(lines) + "\n")
    with open(args.pins, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
        for edge, _, name, layer, direction, x, y in sorted(signals, key=lambda signal: (signal[0], signal[1])):
            writer.writerow([name, direction.lower(), edge, layer, fmt(x), fmt(y)])
    print(f"integration_tables: {len(signals)} signal pins, "
          f"{sum(len(shapes) for shapes in straps.values())} supply straps, "
          f"{len(clock_table)} clock rows from {len(models)} models; wrote {args.out} and {args.pins}")


if __name__ == "__main__":
    main()
