#!/usr/bin/env python3
"""Standard-cell changes of the late kit ECO, from the frozen and the ECO DEF, against the ECO's change limit"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_growth import read_def, unit_from_name  # noqa: E402
from late_kit import BANNED  # noqa: E402

# Cells that replace one banned instance, by the suffix that the ECO appends to its name
REPLACEMENTS = {
    "sg13g2_a22oi_1": {"and": "sg13g2_and2_1", "aoi": "sg13g2_a21oi_1"},
    "sg13g2_a221oi_1": {"ao": "sg13g2_a21o_1", "aoi": "sg13g2_a21oi_1"},
    "sg13g2_mux4_1": {"low": "sg13g2_mux2_1", "high": "sg13g2_mux2_1", "mux": "sg13g2_mux2_1"},
    "sg13g2_dlygate4sd2_1": {"delay": "sg13g2_dlygate4sd1_1"},
    "sg13g2_dlygate4sd3_1": {"delay": "sg13g2_dlygate4sd1_1", "delay2": "sg13g2_dlygate4sd1_1"},
}
CORNERS = ["fast", "typ"]
MODES = ["func", "shift"]
RULES = ["nominal", "late"]


def fail(message):
    print(f"eco_changes: FAIL {message}")
    sys.exit(1)


# Library
def read_lef(paths):
    """Class and signal pin directions of every macro"""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    masters[macro] = {"class": "", "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
                elif words[0] == "DIRECTION" and pin:
                    masters[macro]["pins"][pin] = words[1]
                elif words[0] == "CLASS" and not pin:
                    masters[macro]["class"] = " ".join(words[1:])
    if not masters:
        fail("no MACRO in " + " ".join(paths))
    return masters


def is_standard_cell(master, masters):
    """Core cells but fill and decap (CORE SPACER); antenna diodes count, as in the ECO's own summary"""
    lef_class = masters[master]["class"]
    return lef_class.startswith("CORE") and lef_class != "CORE SPACER"


def read_repeaters(path):
    """Cells of one input and one output that pass the input on: buffers and delay cells"""
    if not os.path.isfile(path):
        fail(f"missing Liberty {path}")
    with open(path) as liberty:
        text = liberty.read()
    token = re.compile(r'(cell|pin)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{|\{|\}|direction\s*:\s*"?(\w+)|function\s*:\s*"([^"]*)"')
    stack = []
    cells = {}
    cell = pin = None
    for match in token.finditer(text):
        kind, name, direction, function = match.groups()
        if kind == "cell":
            stack.append("cell")
            cell = name
            cells[cell] = {}
        elif kind == "pin":
            stack.append("pin")
            pin = name
            if cell:
                cells[cell][pin] = {"direction": None, "function": None}
        elif match.group(0) == "{":
            stack.append("")
        elif match.group(0) == "}":
            closed = stack.pop() if stack else ""
            if closed == "pin":
                pin = None
            elif closed == "cell":
                cell = None
        elif cell and pin and direction:
            cells[cell][pin]["direction"] = direction
        elif cell and pin and function is not None:
            cells[cell][pin]["function"] = function
    if not cells:
        fail(f"no cell in {path}")
    repeaters = set()
    for name, pins in cells.items():
        inputs = [pin for pin, facts in pins.items() if facts["direction"] == "input"]
        outputs = [facts for facts in pins.values() if facts["direction"] == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and outputs[0]["function"] is not None:
            if re.sub(r"[()\s]", "", outputs[0]["function"]) == inputs[0]:
                repeaters.add(name)
    return repeaters


# Layouts
def read_components(path):
    """Instance name (without DEF escapes), master and place; reading stops after the components"""
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    components = {}
    inside = False
    closed = False
    statement = []
    with open(path) as layout:
        for line in layout:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                closed = True
                break
            statement.append(line.strip())
            if not statement[-1].endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if len(words) < 3 or words[0] != "-":
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            components[words[1].replace("\\", "")] = (words[2], place.groups() if place else None)
    if not closed:
        fail(f"no complete COMPONENTS section in {path}")
    return components


def classify(frozen, eco, masters):
    """Every standard-cell difference as a replacement of a banned cell or as another change"""
    for path, components in (("frozen", frozen), ("ECO", eco)):
        for name, (master, _) in components.items():
            if master not in masters:
                fail(f"{master} of {name} ({path}) is in no LEF")
    frozen_cells = {name: master for name, (master, _) in frozen.items() if is_standard_cell(master, masters)}
    eco_cells = {name: master for name, (master, _) in eco.items() if is_standard_cell(master, masters)}
    if not frozen_cells or not eco_cells:
        fail("no standard cell in the frozen or the ECO layout")

    result = {"frozen": len(frozen_cells), "replaced": collections.Counter(), "replacement_cells": 0,
              "replacement_names": set(), "added": [], "removed": [], "resized": [], "moved": 0,
              "banned_left": []}
    derived = {}
    for name, master in frozen_cells.items():
        if master in BANNED and name not in eco_cells:
            cells = {f"{name}_{suffix}": cell for suffix, cell in REPLACEMENTS.get(master, {}).items()}
            found = {new: cell for new, cell in cells.items() if new in eco_cells and new not in frozen_cells}
            if not found:
                result["removed"].append((name, master))
                continue
            result["replaced"][master] += 1
            derived.update(found)
            # The expected cells that the repair then dropped or resized are changes of their own.
            for new, cell in cells.items():
                if new not in found:
                    result["removed"].append((new, cell))

    for name, master in eco_cells.items():
        if master in BANNED:
            result["banned_left"].append(name)
        if name in derived:
            result["replacement_cells"] += 1
            result["replacement_names"].add(name)
            if master != derived[name]:
                result["resized"].append((name, f"{derived[name]} -> {master}"))
        elif name not in frozen_cells:
            result["added"].append((name, master))
        elif frozen_cells[name] != master:
            result["resized"].append((name, f"{frozen_cells[name]} -> {master}"))
        elif frozen[name][1] != eco[name][1]:
            result["moved"] += 1
    for name, master in frozen_cells.items():
        if name not in eco_cells and master not in BANNED:
            result["removed"].append((name, master))
    return result


# Hold cells
def hold_cells(args, eco, masters, added):
    """Added buffers and delay cells, each with the register pins and ports that it leads to"""
    repeaters = read_repeaters(args.liberty)
    cells = {name: master for name, master in added if master in repeaters}
    if not cells:
        return cells, {}, {}
    layout = read_def(args.eco_def, lambda name: name in cells)
    if not layout["nets"]:
        fail(f"no net of the added cells in {args.eco_def}")
    by_pin = {}
    for net, pins in layout["nets"].items():
        for pin in pins:
            by_pin[pin] = net
    ends = {}
    for name, master in cells.items():
        found = []
        queue = [name]
        seen = set()
        while queue:
            instance = queue.pop()
            if instance in seen:
                continue
            seen.add(instance)
            outputs = [pin for pin, direction in masters[cells[instance]]["pins"].items() if direction == "OUTPUT"]
            for output in outputs:
                net = by_pin.get((instance, output))
                if net is None:
                    found.append(("unconnected", f"{instance}/{output}"))
                    continue
                for load, pin in layout["nets"][net]:
                    if (load, pin) == (instance, output):
                        continue
                    if load == "PIN":
                        found.append(("port", pin))
                    elif load in cells:
                        queue.append(load)
                    else:
                        load_master = eco[load][0] if load in eco else "?"
                        found.append((load_master, f"{load}/{pin}"))
        ends[name] = found

    # Start of each chain of added cells, the driver of the first one's input
    starts = {}
    for name in cells:
        instance = name
        seen = set()
        while instance not in seen:
            seen.add(instance)
            inputs = [pin for pin, direction in masters[cells[instance]]["pins"].items() if direction == "INPUT"]
            net = by_pin.get((instance, inputs[0])) if len(inputs) == 1 else None
            drivers = [(driver, pin) for driver, pin in layout["nets"].get(net, [])
                       if layout["ports"].get(pin if driver == "PIN" else None) == "INPUT"
                       or masters.get(eco.get(driver, ("?",))[0], {}).get("pins", {}).get(pin) == "OUTPUT"]
            if not drivers:
                starts[name] = ("no driver", "?")
                break
            driver, pin = drivers[0]
            if driver in cells:
                instance = driver
                continue
            starts[name] = ("port", f"port {pin}") if driver == "PIN" else (eco[driver][0], f"{driver}/{pin}")
            break
    return cells, ends, starts


def end_unit(kind, end):
    if kind == "port":
        return "port " + re.sub(r"\[\d+\]$", "", end)
    instance = end.rsplit("/", 1)[0]
    if instance.startswith("scan_lockup_"):
        return "scan lockup latches"
    return unit_from_name(instance) or "top-level glue"


def read_summaries(folder, label):
    slack = {}
    for corner in CORNERS:
        for mode in MODES:
            for rules in RULES:
                path = os.path.join(folder, f"{corner}_{mode}_{rules}.summary")
                if not os.path.isfile(path):
                    fail(f"missing {label} timing summary {path}")
                with open(path) as summary:
                    match = re.search(r"hold WNS (-?[\d.]+) ns", summary.read())
                if not match:
                    fail(f"no hold WNS in {path}")
                slack[corner, mode, rules] = float(match.group(1))
    return slack


def table(rows, widths):
    """Numbers to the right of their columns, text to the left"""
    number = re.compile(r"[-+]?\d+(\.\d+)?")
    right = [len(rows) > 1 and number.fullmatch(str(cell)) is not None for cell in rows[min(1, len(rows) - 1)]]
    return ["  ".join(f"{cell:>{width}}" if right[index] else f"{cell:<{width}}"
                      for index, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen_def")
    parser.add_argument("eco_def")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the frozen standard cells")
    parser.add_argument("--hold-cells", action="store_true", help="report the added buffers and delay cells")
    parser.add_argument("--liberty", help="cell Liberty that tells buffers and delay cells")
    parser.add_argument("--timing", help="folder of the ECO's timing summaries")
    parser.add_argument("--frozen-timing", help="folder of the frozen layout's timing summaries under the late kit")
    args = parser.parse_args()
    if args.hold_cells and not (args.liberty and args.timing and args.frozen_timing):
        fail("--hold-cells needs --liberty, --timing and --frozen-timing")

    masters = read_lef(args.lef)
    frozen = read_components(args.frozen_def)
    eco = read_components(args.eco_def)
    result = classify(frozen, eco, masters)

    replaced = sum(result["replaced"].values())
    kinds = ", ".join(f"{count} {master}" for master, count in sorted(result["replaced"].items()))
    print(f"eco_changes: {args.frozen_def} against {args.eco_def}")
    print(f"eco_changes: replacement: {replaced} banned cells by {result['replacement_cells']} new cells "
          f"({kinds or 'none'})")
    changes = len(result["added"]) + len(result["removed"]) + len(result["resized"])
    share = 100.0 * changes / result["frozen"]
    print(f"eco_changes: other changes: {len(result['added'])} added, {len(result['removed'])} removed, "
          f"{len(result['resized'])} resized, {share:.2f} % of {result['frozen']} frozen standard cells "
          f"(limit {args.limit:g} %); {result['moved']} other cells moved")
    for label in ("added", "removed", "resized"):
        counts = collections.Counter(master for _, master in result[label])
        if counts:
            print(f"eco_changes: {label}: " + ", ".join(f"{count} {master}" for master, count in counts.most_common()))

    if args.hold_cells:
        cells, ends, starts = hold_cells(args, eco, masters, result["added"])
        eco_slack = read_summaries(args.timing, "ECO")
        frozen_slack = read_summaries(args.frozen_timing, "frozen")
        print()
        print(f"Hold buffers and delay cells added by the ECO: {len(cells)} of {len(result['added'])} added cells")
        for master, count in collections.Counter(cells.values()).most_common():
            print(f"  {count:5d} {master}")
        groups = collections.defaultdict(lambda: {"cells": set(), "ends": set(), "masters": collections.Counter(),
                                                  "starts": collections.Counter()})
        for name, found in ends.items():
            units = {end_unit(kind, end) for kind, end in found} or {"no load"}
            for unit in units:
                groups[unit]["cells"].add(name)
                groups[unit]["masters"][cells[name]] += 1
                kind, start = starts[name]
                replacement = start.rsplit("/", 1)[0] in result["replacement_names"]
                groups[unit]["starts"][kind.replace("sg13g2_", "") + (" (replacement)" if replacement else "")] += 1
            for kind, end in found:
                groups[end_unit(kind, end)]["ends"].add(f"{end} ({kind})")
        print("\nBy the unit of the register or port that each cell leads to")
        rows = [("unit", "cells", "ends", "kinds", "driven by")]
        for unit in sorted(groups, key=lambda key: -len(groups[key]["cells"])):
            group = groups[unit]
            rows.append((unit, len(group["cells"]), len(group["ends"]),
                         ", ".join(f"{count} {master.replace('sg13g2_', '')}"
                                   for master, count in group["masters"].most_common()),
                         ", ".join(f"{count} {start}" for start, count in group["starts"].most_common())))
        print("\n".join(table(rows, (28, 5, 5, 28, 32))))
        print("\nHold WNS in ns of the frozen layout and the ECO, same sessions")
        rows = [("corner", "mode", "rules", "frozen", "ECO", "change")]
        for corner in CORNERS:
            for mode in MODES:
                for rules in RULES:
                    before, after = frozen_slack[corner, mode, rules], eco_slack[corner, mode, rules]
                    rows.append((corner, mode, rules, f"{before:.3f}", f"{after:.3f}", f"{after - before:+.3f}"))
        print("\n".join(table(rows, (6, 5, 7, 6, 6, 6))))
        print("\nEnds with the added cells before them and the start of the padded net")
        chains = collections.defaultdict(list)
        for name in sorted(cells):
            for kind, end in ends[name] or [("no load", name)]:
                chains[f"{end} ({kind})"].append(name)
        for end in sorted(chains):
            names = chains[end]
            padding = ", ".join(f"{name} {cells[name].replace('sg13g2_', '')}" for name in names)
            kind, start = starts[names[0]]
            print(f"  {end} <- {padding} <- {start} ({kind.replace('sg13g2_', '')})")
        print()

    if result["banned_left"]:
        fail(f"{len(result['banned_left'])} banned cells left, such as {result['banned_left'][0]}")
    if share > args.limit:
        fail(f"{share:.2f} % of the frozen standard cells changed beyond the replacement, over {args.limit:g} %")
    print(f"eco_changes: PASS {share:.2f} % changed beyond the replacement")


if __name__ == "__main__":
    main()
