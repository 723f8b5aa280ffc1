#!/usr/bin/env python3
"""Worst setup and hold endpoints of a sign-off run, grouped by the units and blocks they join"""

import argparse
import collections
import glob
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_growth import unit_from_name  # noqa: E402


def fail(message):
    print(f"path_classes: FAIL {message}")
    sys.exit(1)


def corner_folder(timing, mode, role):
    found = sorted(glob.glob(os.path.join(timing, mode, f"{role}_*")))
    if len(found) != 1:
        fail(f"{len(found)} folders {os.path.join(timing, mode, role + '_*')}, need exactly one")
    return found[0]


def read_facts(path, side):
    """Every endpoint of one side (max or min) with its check, slack and startpoint, and the macro instances"""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    ends = []
    macros = set()
    worst = None
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 7 and fields[1] == side:
                ends.append({"check": fields[2], "port": fields[3] == "1", "slack": float(fields[4]),
                             "end": fields[5], "start": fields[6]})
            elif fields[0] == "register" and len(fields) >= 3 and fields[2] == "1":
                macros.add(fields[1].rsplit("/", 1)[0])
            elif fields[0] == "macro_pin" and len(fields) >= 2:
                macros.add(fields[1].rsplit("/", 1)[0])
            elif fields[0] == "worst" and len(fields) >= 3 and fields[1] == side:
                worst = float(fields[2])
    if not ends:
        fail(f"no {side} slack of any endpoint in {path}")
    return ends, macros, worst


def lane_of(name):
    match = re.match(r"g_lane\[(\d+)\]", name)
    return match.group(1) if match else None


def side_name(pin, port, macros):
    """Kind and label of one end of a path"""
    if port or "/" not in pin:
        return "port", re.sub(r"\[\d+\]$", "", pin)
    instance = pin.rsplit("/", 1)[0]
    if instance in macros:
        return "sram", "SRAM"
    return "register", unit_of(instance)


def unit_of(instance):
    if instance.startswith("scan_lockup_"):
        return "scan lockup latches"
    return unit_from_name(instance) or "top-level glue"


def classify(end, macros):
    start_kind, start_label = side_name(end["start"], "/" not in end["start"], macros)
    end_kind, end_label = side_name(end["end"], end["port"], macros)
    if end["check"] in ("recovery", "removal"):
        return f"reset: {start_label} -> {end_label}"
    if start_kind == "port" and end_kind == "port":
        return f"port-to-port: {start_label} -> {end_label}"
    if start_kind == "port":
        return f"port-to-{'SRAM' if end_kind == 'sram' else 'register'}: {start_label} -> {end_label}"
    if end_kind == "port":
        return f"{'SRAM' if start_kind == 'sram' else 'register'}-to-port: {start_label} -> {end_label}"
    start_unit = unit_of(end["start"].rsplit("/", 1)[0])
    end_unit = unit_of(end["end"].rsplit("/", 1)[0])
    if start_kind == "sram" and end_kind == "sram":
        return f"SRAM-to-SRAM: {start_unit}"
    if start_kind == "sram":
        return f"SRAM-to-register: -> {end_unit}"
    if end_kind == "sram":
        return f"register-to-SRAM: {start_unit} ->"
    # Scan data pins are timed in the functional mode too, as a path of their own kind
    if end["end"].endswith("/SCD") or end_unit == "scan lockup latches":
        return f"scan data: {start_unit} -> {end_unit}"
    lanes = (lane_of(end["start"]), lane_of(end["end"]))
    across = " (other lane)" if None not in lanes and lanes[0] != lanes[1] else ""
    return f"unit-to-unit: {start_unit} -> {end_unit}{across}"


def table(rows, header, widths):
    def line(row):
        return "  ".join(f"{text:<{width}}" if index == 0 or not re.match(r"^[-+]?[\d.]+(%| \(\d+\))?$", text)
                         else f"{text:>{width}}" for index, (text, width) in enumerate(zip(row, widths)))
    return "\n".join([line(header), "-" * (sum(widths) + 2 * (len(widths) - 1))] + [line(row) for row in rows])


def class_table(ends, macros, window, top):
    groups = collections.defaultdict(list)
    for end in ends:
        end["class"] = classify(end, macros)
        groups[end["class"]].append(end["slack"])
    worst = min(end["slack"] for end in ends)
    rows = []
    for label, slacks in sorted(groups.items(), key=lambda item: min(item[1]))[:top]:
        low = min(slacks)
        rows.append([label[:84], f"{len(slacks)}", f"{low:.3f}",
                     f"{sum(slack <= low + window for slack in slacks)}",
                     f"{sum(slack <= worst + window for slack in slacks)}"])
    return table(rows, ["class", "endpoints", "worst ns", f"<=own+{window}", f"<=all+{window}"],
                 [84, 9, 8, 10, 10]), groups


def path_lines(report, count):
    """Cells of the data paths of a full path report: launch to endpoint, as (delay, pin, cell)"""
    paths = []
    current = None
    data = False
    with open(report) as text:
        for line in text:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "steps": [], "slack": None}
                data = False
                paths.append(current)
            elif line.startswith("Endpoint:") and current:
                current["end"] = line.split()[1]
            elif current is None:
                continue
            elif "data arrival time" in line:
                data = None
            elif line.strip().endswith("(VIOLATED)") or line.strip().endswith("(MET)"):
                current["slack"] = float(line.split()[0])
            elif data is not None:
                match = re.search(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$", line)
                if match and ("/CLK" in match.group(3) or "/A_CLK" in match.group(3)) and not data:
                    data = True
                    current["steps"] = []
                    continue
                if match and data:
                    current["steps"].append((float(match.group(1)), match.group(3), match.group(4)))
    return [path for path in paths if path["steps"] and path["slack"] is not None][:count]


def sta_detail(args, side, ends, corner):
    """Cell and wire delays of the worst paths, from a timing session of their own"""
    worst = sorted(ends, key=lambda end: end["slack"])[:args.paths]
    pins = [end["end"] for end in worst if "/" in end["end"]]
    script = tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False)
    script.write(f"""foreach file {{{args.liberty[corner]}}} {{ read_liberty $file }}
read_verilog {args.netlist}
link_design {args.design}
read_spef {args.spef[corner]}
set ::clock_tree_built 1
read_sdc {args.sdc}
set_propagated_clock [all_clocks]
foreach pin {{{" ".join("{" + pin + "}" for pin in pins)}}} {{
    report_checks -path_delay {side} -to [get_pins $pin] -fields {{input_pins}} -digits 4 -format full
}}
""")
    script.close()
    result = subprocess.run(["sta", "-no_init", "-exit", script.name], capture_output=True, text=True,
                            timeout=3600)
    os.unlink(script.name)
    if result.returncode != 0 or "slack" not in result.stdout:
        fail(f"timing session for the {side} paths: {(result.stderr or result.stdout)[-400:]}")
    # A pin line of the instance just seen is a cell arc, any other a wire
    paths = []
    current = None
    for line in result.stdout.splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "cells": 0.0, "wires": 0.0, "stages": 0,
                       "kinds": collections.Counter(), "last": None, "data": True}
            paths.append(current)
        elif current is None:
            continue
        elif "data arrival time" in line:
            current["data"] = False
        elif line.strip().endswith(("(MET)", "(VIOLATED)")):
            current["slack"] = float(line.split()[0])
        elif current["data"]:
            match = re.search(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$", line)
            if not match:
                continue
            delay, pin, cell = float(match.group(1)), match.group(3), match.group(4)
            instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
            if current["last"] is None:
                current["launch"] = instance
            elif instance == current["last"]:
                current["cells"] += delay
                current["stages"] += 1
                current["kinds"][re.sub(r"^sg13g2_|_\d+$", "", cell)] += 1
            else:
                current["wires"] += delay
            current["last"] = instance
    return [path for path in paths if "slack" in path]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.error = lambda message: fail(message)
    parser.add_argument("timing", help="timing folder of the sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--window", type=float, default=0.3, help="ns from the worst slack that count as near")
    parser.add_argument("--top", type=int, default=15, help="classes listed")
    parser.add_argument("--worst", type=int, default=10, help="worst endpoints listed")
    parser.add_argument("--paths", type=int, default=0, help="worst paths timed again for cell and wire delays")
    parser.add_argument("--netlist")
    parser.add_argument("--spef-slow")
    parser.add_argument("--spef-fast")
    parser.add_argument("--liberty-slow")
    parser.add_argument("--liberty-fast")
    parser.add_argument("--sdc")
    parser.add_argument("--design", default="rasbora_loc")
    args = parser.parse_args()
    if not os.path.isdir(args.timing):
        fail(f"missing timing folder {args.timing}")
    if args.paths:
        for name in ("netlist", "spef_slow", "spef_fast", "liberty_slow", "liberty_fast", "sdc"):
            value = getattr(args, name)
            for path in (value or "").split():
                if not os.path.isfile(path):
                    fail(f"missing {path} (--{name.replace('_', '-')})")
            if not value:
                fail(f"--paths needs --{name.replace('_', '-')}")
        args.spef = {"slow": args.spef_slow, "fast": args.spef_fast}
        args.liberty = {"slow": args.liberty_slow, "fast": args.liberty_fast}

    for corner, side, word in (("slow", "max", "setup"), ("fast", "min", "hold")):
        folder = corner_folder(args.timing, args.mode, corner)
        ends, macros, worst = read_facts(os.path.join(folder, "sta.tsv"), side)
        if not macros:
            fail(f"no SRAM found in {folder}/sta.tsv")
        checks = collections.Counter(end["check"] for end in ends)
        print(f"{word.capitalize()} at {os.path.basename(folder)}, mode {args.mode}: {len(ends)} endpoints "
              f"({', '.join(f'{count} {check}' for check, count in checks.most_common())}), worst "
              f"{min(end['slack'] for end in ends):.3f} ns (run's own worst {worst})\n")
        text, groups = class_table(ends, macros, args.window, args.top)
        print(text)
        print(f"({len(groups)} classes, the {min(args.top, len(groups))} with the lowest slack shown)\n")

        kinds = collections.defaultdict(lambda: [0, 1e9, 0])
        low = min(end["slack"] for end in ends)
        for end in ends:
            kind = end["class"].split(":")[0]
            kinds[kind][0] += 1
            kinds[kind][1] = min(kinds[kind][1], end["slack"])
            kinds[kind][2] += end["slack"] <= low + args.window
        rows = [[kind, f"{count}", f"{least:.3f}", f"{near}"]
                for kind, (count, least, near) in sorted(kinds.items(), key=lambda item: item[1][1])]
        print(table(rows, ["kind", "endpoints", "worst ns", f"<=all+{args.window}"], [22, 9, 8, 10]))

        print(f"\nWorst {args.worst} {word} endpoints\n")
        rows = [[f"{end['slack']:.3f}", end["end"][:70], end["start"][:60]]
                for end in sorted(ends, key=lambda end: end["slack"])[:args.worst]]
        print(table(rows, ["slack", "endpoint", "startpoint"], [7, 70, 60]))

        report = os.path.join(folder, f"{word}.rpt")
        if os.path.isfile(report):
            paths = [path for path in path_lines(report, 50) if path["end"] in
                     {end["end"].rsplit("/", 1)[0] for end in ends if end["check"] in ("setup", "hold")}]
            if paths:
                path = min(paths, key=lambda path: path["slack"])
                cells = collections.Counter(re.sub(r"^sg13g2_|_\d+$", "", cell) for delay, pin, cell in
                                            path["steps"])
                print(f"\nWorst {word} path of the run's own report ({os.path.basename(report)}), slack "
                      f"{path['slack']:.3f} ns: {path['start']} -> {path['end']}, {len(path['steps'])} stages, "
                      f"{sum(delay for delay, pin, cell in path['steps']):.3f} ns from launch to the endpoint")
                print("cells: " + ", ".join(f"{count} {cell}" for cell, count in cells.most_common()))

        if args.paths:
            detail = sta_detail(args, side, [end for end in ends if end["check"] in ("setup", "hold")], corner)
            print(f"\nCell and wire delay of the {len(detail)} worst {word} paths, timed again\n")
            rows = []
            for path in detail:
                total = path["cells"] + path["wires"]
                share = 100.0 * path["wires"] / total if total > 0 else 0.0
                rows.append([f"{path['slack']:.3f}", path.get("launch", path["start"])[:52], f"{path['stages']}",
                             f"{path['cells']:.3f}", f"{path['wires']:.3f}", f"{share:.0f}",
                             ", ".join(f"{count} {kind}" for kind, count in path["kinds"].most_common(3))])
            print(table(rows, ["slack", "launch", "stages", "cells", "wires", "wire%", "main cells"],
                        [7, 52, 6, 6, 6, 5, 34]))
        print()


if __name__ == "__main__":
    main()
