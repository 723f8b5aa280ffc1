#!/usr/bin/env python3
"""Cells, area and late-kit banned cells per unit of the synthesized hierarchy."""

import re
import sys
from collections import Counter

BANNED = ["sg13g2_mux4_1", "sg13g2_a22oi_1", "sg13g2_a221oi_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
SUMMARY = [("one lane", "canceller_lane"), ("one profile stage", "profile_stage"), ("RLS engine", "rls_engine")]
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    name = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and name and name not in areas:
                    areas[name] = float(found.group(1))
    return areas


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"\s*module\s+(\\\S+|[\w$]+)", line)
            if found:
                current = modules.setdefault(found.group(1), [])
                continue
            found = re.match(r"\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\(", line)
            if found and current is not None and found.group(1) not in KEYWORDS:
                current.append(found.group(1))
    return modules


def base_name(module):
    return re.split(r"[$]|__", module.lstrip("\\"))[0]


def main():
    hierarchy, top, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
    areas = read_areas(libraries)
    modules = read_modules(hierarchy)
    totals = {}

    def leaves(module):
        if module not in totals:
            count = Counter()
            for master in modules[module]:
                if master in modules:
                    count.update(leaves(master))
                else:
                    count[master] += 1
            totals[module] = count
        return totals[module]

    def figures(count):
        cells = sum(number for master, number in count.items() if not master.startswith("RM_"))
        macros = sum(number for master, number in count.items() if master.startswith("RM_"))
        area = sum(number * areas.get(master, 0.0) for master, number in count.items() if not master.startswith("RM_"))
        return cells, macros, area, [count.get(master, 0) for master in BANNED]

    header = f"{'unit':40} {'cells':>8} {'macros':>6} {'area um2':>11} " + " ".join(
        f"{master.replace('sg13g2_', ''):>13}" for master in BANNED)
    rule = "-" * len(header)

    def row(label, count, scale=1):
        cells, macros, area, banned = figures(count)
        return (f"{label:40} {cells // scale:8d} {macros // scale:6d} {area / scale:11.0f} "
                + " ".join(f"{number // scale:13d}" for number in banned))

    print("Per module (one instance, cells of its submodules included)")
    print(header)
    print(rule)
    for module in sorted(modules, key=base_name):
        if module != top:
            print(row(module.lstrip("\\"), leaves(module)))
    print()

    instances = Counter(base_name(master) for master in modules[top] if master in modules)
    whole = leaves(top)
    rest = Counter(whole)
    print("Summary")
    print(header)
    print(rule)
    for label, unit in SUMMARY:
        variants = [module for module in modules if base_name(module) == unit]
        if not variants:
            print(f"{label:40} not in the design")
            continue
        count = Counter()
        for master in modules[top]:
            if master in modules and base_name(master) == unit:
                count.update(leaves(master))
        rest.subtract(count)
        print(row(f"{label} ({unit}, x{instances[unit]})", count, max(instances[unit], 1)))
    print(row("rest", +rest))
    print(row("total", whole))


if __name__ == "__main__":
    main()
