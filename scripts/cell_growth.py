#!/usr/bin/env python3
"""Cell count and area from the synthesized netlist through the layout stages, by class and by unit"""

import argparse
import collections
import os
import re
import statistics
import sys


def fail(message):
    print(f"cell_growth: FAIL {message}")
    sys.exit(1)


# Library
def read_lef(paths):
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
                    macro = words[1]
                    masters[macro] = {"area": 0.0, "class": "", "pins": {}}
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0] == "DIRECTION" and pin:
                    masters[macro]["pins"][pin] = words[1]
                elif words[0] == "CLASS" and not pin:
                    masters[macro]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and not pin:
                    masters[macro]["area"] = float(words[1]) * float(words[3])
    if not masters:
        fail("no MACRO in " + " ".join(paths))
    return masters


# Netlists
def read_verilog(path, masters):
    instances = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    return {"instances": instances, "places": {}, "nets": None, "ports": {}}


def read_def(path, keep):
    """Components with places, and the nets that touch an instance for which keep(name) holds"""
    instances = {}
    places = {}
    nets = {}
    directions = {}
    section = None
    statement = []
    units = 1000.0
    place_pattern = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                elif line.startswith("PINS"):
                    section = "pins"
                continue
            if line.startswith(("END COMPONENTS", "END NETS", "END PINS")):
                section = None
                continue
            stripped = line.strip()
            if section == "pins":
                match = re.match(r"- (\S+) .*\+ DIRECTION (\w+)", stripped)
                if match:
                    directions[match.group(1).replace("\\", "")] = match.group(2)
                continue
            if section == "components":
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                words = text.split()
                if words[0] != "-":
                    continue
                name = words[1].replace("\\", "")
                instances[name] = words[2]
                match = place_pattern.search(text)
                if match:
                    places[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
            else:
                # Connections come first, the wires after the first "+"
                if stripped.startswith("- "):
                    statement = [stripped]
                    reading = "+" not in stripped
                    if stripped.endswith(";"):
                        store_net(statement, nets, keep)
                        statement = []
                    continue
                if statement and reading:
                    statement.append(stripped)
                    if "+" in stripped:
                        reading = False
                if stripped.endswith(";") and statement:
                    store_net(statement, nets, keep)
                    statement = []
    return {"instances": instances, "places": places, "nets": nets, "ports": directions}


connection_pattern = re.compile(r"\( (\S+) (\S+) \)")


def store_net(statement, nets, keep):
    text = " ".join(statement).split(" + ")[0]
    name = text.split()[1]
    pins = [(instance.replace("\\", ""), pin) for instance, pin in connection_pattern.findall(text)]
    if any(instance != "PIN" and keep(instance) for instance, pin in pins):
        nets[name] = pins


# Units
unit_groups = [
    (r"^u_gate_\w+$|^g_lane\[N\]\.u_gate_\w+$", "clock gates (u_gate_*)"),
    (r"^u_(core|ring)_reset_sync$", "reset synchronizers"),
]
mangled_units = [
    (r"g_lane_\d+__g_channel_\d+__u_profile_stage", "g_lane[N].g_channel[M].u_profile_stage"),
    (r"g_lane_\d+__u_canceller_lane", "g_lane[N].u_canceller_lane"),
]


def unit_from_name(name):
    if "." in name:
        parts = name.split(".")
        depth = 1
        if parts[0].startswith("g_lane["):
            depth = 3 if len(parts) > 2 and parts[1].startswith("g_channel[") else 2
        unit = ".".join(parts[:depth])
        unit = re.sub(r"^g_lane\[\d+\]", "g_lane[N]", unit)
        unit = re.sub(r"g_channel\[\d+\]", "g_channel[M]", unit)
        for pattern, group in unit_groups:
            if re.match(pattern, unit):
                return group
        return unit
    for pattern, unit in mangled_units:
        if re.search(pattern, name):
            return unit
    return None


# Classes
# Names are those that the layout steps give new instances; the stage where an instance first appears and its
# master settle the rest.
FILL, DECAP = "fill", "decap"
classes_in_order = [
    "synthesis logic", "scan swap (area)", "port buffers", "clock tree buffers/inverters", "clock gate copies",
    "design repair: fanout buffers", "design repair: wire-length buffers", "design repair: slew/cap buffers",
    "rebuffer (placement/setup repair)", "setup repair: split/clone", "resizing (area)", "hold buffers/delay cells",
    "antenna diodes", "tie cells", "lockup latches (+ tie)", "well taps/end caps", "other new cells", FILL, DECAP,
]

name_classes = [
    (r"^scan_lockup_", "lockup latches (+ tie)"),
    (r"^ANTENNA", "antenna diodes"),
    (r"^(FILLER|FILL)", FILL),
    (r"^(DECAP|decap)", DECAP),
    (r"^(TAP|ENDCAP|PHY_)", "well taps/end caps"),
    (r"^clkbuf_|^clkload|^delaybuf", "clock tree buffers/inverters"),
    (r"^clone_\d+_", "clock gate copies"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^hold\d+$", "hold buffers/delay cells"),
    (r"^fanout\d+$", "design repair: fanout buffers"),
    (r"^(max_length|wire)\d+$", "design repair: wire-length buffers"),
    (r"^(load_slew|max_cap|slew)\d+$", "design repair: slew/cap buffers"),
    (r"^rebuffer\d+$", "rebuffer (placement/setup repair)"),
    (r"^(split|clone)\d+$", "setup repair: split/clone"),
]


def is_repeater(master):
    return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None


def is_register(master, masters):
    return (re.match(r"sg13g2_(s?df|dl[lh])", master) is not None
            or masters.get(master, {}).get("class", "").startswith("BLOCK"))


def classify(name, master, masters):
    lef_class = masters.get(master, {}).get("class", "")
    if "SPACER" in lef_class or re.match(r"sg13g2_fill", master):
        return FILL
    if re.match(r"sg13g2_decap", master):
        return DECAP
    if "ANTENNACELL" in lef_class:
        return "antenna diodes"
    if "WELLTAP" in lef_class or "ENDCAP" in lef_class:
        return "well taps/end caps"
    for pattern, label in name_classes:
        if re.match(pattern, name):
            return label
    if re.match(r"sg13g2_tie(hi|lo)", master):
        return "tie cells"
    if re.match(r"sg13g2_dlygate", master):
        return "hold buffers/delay cells"
    if re.match(r"sg13g2_dll", master):
        return "lockup latches (+ tie)"
    return "other new cells"


# Connectivity of one stage
class Stage:
    def __init__(self, label, data, masters, original):
        self.label = label
        self.instances = data["instances"]
        self.places = data["places"]
        self.masters = masters
        self.original = original
        self.driver = {}
        self.inputs = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.unit_memo = {}
        for net, pins in (data["nets"] or {}).items():
            source = None
            sinks = []
            for instance, pin in pins:
                if instance == "PIN":
                    if data["ports"].get(pin.replace("\\", "")) == "INPUT":
                        source = ("PIN", pin.replace("\\", ""))
                    else:
                        sinks.append(("PIN", pin.replace("\\", "")))
                    continue
                direction = masters.get(self.instances.get(instance, ""), {}).get("pins", {}).get(pin, "INPUT")
                if direction == "OUTPUT":
                    source = (instance, pin)
                else:
                    sinks.append((instance, pin))
            for instance, pin in sinks:
                if instance != "PIN":
                    self.inputs[instance].append(source)
            if source and source[0] != "PIN":
                self.loads[source[0]].extend(sinks)

    def real_driver(self, instance, depth=0):
        """First cell of synthesis (or a port) upstream of an added cell, through added cells"""
        for source in self.inputs.get(instance, []):
            if source is None:
                continue
            if source[0] == "PIN":
                return ("PIN", source[1])
            if source[0] in self.original or depth > 40:
                return source
            return self.real_driver(source[0], depth + 1)
        return None

    def real_loads(self, instance, depth=0, seen=None):
        """Cells of synthesis downstream of an added cell, through added repeaters"""
        seen = seen if seen is not None else set()
        found = []
        for load, pin in self.loads.get(instance, []):
            if load in seen:
                continue
            seen.add(load)
            if load == "PIN" or load in self.original or depth > 40 or not is_repeater(self.instances.get(load, "")):
                found.append((load, pin))
            else:
                found.extend(self.real_loads(load, depth + 1, seen))
        return found

    def unit(self, instance):
        if instance in self.unit_memo:
            return self.unit_memo[instance]
        unit = unit_from_name(instance)
        if unit is None and instance in self.original:
            unit = "top-level glue"
        if unit is None:
            source = self.real_driver(instance)
            if source and source[0] != "PIN":
                unit = unit_from_name(source[0]) or ("top-level glue" if source[0] in self.original else None)
            if unit in (None, "top-level glue", "clock gates (u_gate_*)"):
                units = {unit_from_name(load) for load, pin in self.real_loads(instance) if load != "PIN"}
                if len(units) == 1 and None not in units:
                    unit = units.pop()
                elif unit is None and source and source[0] == "PIN":
                    unit = "port " + re.sub(r"\[\d+\]$", "", source[1])
            if unit is None:
                unit = "unattributed"
        self.unit_memo[instance] = unit
        return unit


def area_of(master, masters):
    return masters.get(master, {}).get("area", 0.0)


def is_macro(master, masters):
    return masters.get(master, {}).get("class", "").startswith("BLOCK")


def stage_totals(stage, masters):
    count = area = fill = 0
    fill_area = 0.0
    for name, master in stage.instances.items():
        if is_macro(master, masters):
            continue
        if classify(name, master, masters) in (FILL, DECAP):
            fill += 1
            fill_area += area_of(master, masters)
            continue
        count += 1
        area += area_of(master, masters)
    return count, area, fill, fill_area


def table(rows, header, widths):
    lines = ["  ".join(f"{text:>{width}}" if index else f"{text:<{width}}"
                       for index, (text, width) in enumerate(zip(header, widths)))]
    lines.append("-" * (sum(widths) + 2 * (len(widths) - 1)))
    for row in rows:
        lines.append("  ".join(f"{text:>{width}}" if index else f"{text:<{width}}"
                               for index, (text, width) in enumerate(zip(row, widths))))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.error = lambda message: fail(message)
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF file, repeated")
    parser.add_argument("--timing", help="sign-off timing facts (sta.tsv) of the fast corner, for clock arrivals")
    parser.add_argument("--top", type=int, default=8, help="rows in the lists of findings")
    parser.add_argument("stages", nargs="+", help="synthesized netlist, then the DEF of each stage in order")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    for path in args.stages:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if not args.stages[0].endswith(".v") or len(args.stages) < 2:
        fail("give the synthesized netlist (.v) first and at least one DEF after it")

    synthesis = read_verilog(args.stages[0], masters)
    if not synthesis["instances"]:
        fail(f"no cell instance in {args.stages[0]}")
    original = set(synthesis["instances"])
    stages = [Stage("synth", synthesis, masters, original)]
    for path in args.stages[1:]:
        data = read_def(path, lambda name: name not in original)
        if not data["instances"]:
            fail(f"no components in {path}")
        label = os.path.basename(path).rsplit(".", 1)[0]
        stages.append(Stage(label, data, masters, original))
        print(f"read {path}: {len(data['instances'])} components, {len(data['nets'])} nets kept", file=sys.stderr)
    unknown = {master for stage in stages for master in stage.instances.values() if master not in masters}
    if unknown:
        fail(f"masters in no LEF: {' '.join(sorted(unknown)[:5])}")

    # Totals of every stage
    print("Cell count and area by stage (fill and decap cells apart, SRAMs left out)\n")
    rows = []
    for stage in stages:
        count, area, fill, fill_area = stage_totals(stage, masters)
        rows.append([stage.label, f"{count}", f"{area / 1e6:.3f}", f"{fill}", f"{fill_area / 1e6:.3f}"])
    print(table(rows, ["stage", "cells", "area mm2", "fill", "fill mm2"], [10, 8, 9, 8, 9]))

    # Changes at each transition
    first_stage = {name: 0 for name in original}
    totals = collections.defaultdict(lambda: [0, 0.0])
    by_stage = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    unit_totals = collections.defaultdict(lambda: [0, 0.0])
    new_cells = {}
    for index in range(1, len(stages)):
        before, after = stages[index - 1], stages[index]
        changes = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
        units = collections.defaultdict(lambda: [0, 0.0])
        for name, master in after.instances.items():
            if is_macro(master, masters):
                continue
            area = area_of(master, masters)
            if name not in before.instances:
                label = classify(name, master, masters)
                unit = "-" if label in (FILL, DECAP) else after.unit(name)
                changes[label][0] += 1
                changes[label][2] += area
                first_stage.setdefault(name, index)
                new_cells[name] = (index, label, master, unit)
            else:
                old = before.instances[name]
                if old == master:
                    continue
                swap = re.sub(r"^sg13g2_s(df)", r"sg13g2_\1", master) == old
                label = "scan swap (area)" if swap else "resizing (area)"
                unit = after.unit(name) if name not in original else unit_from_name(name) or "top-level glue"
                area = area - area_of(old, masters)
                changes[label][4] += area
            if label not in (FILL, DECAP):
                units[unit][0] += 1 if name not in before.instances else 0
                units[unit][1] += area
        for name, master in before.instances.items():
            if name in after.instances or is_macro(master, masters):
                continue
            area = area_of(master, masters)
            if name in original:
                label = "synthesis logic"
                unit = unit_from_name(name) or "top-level glue"
            else:
                label = classify(name, master, masters)
                unit = "-" if label in (FILL, DECAP) else before.unit(name)
            changes[label][1] += 1
            changes[label][3] += area
            if label not in (FILL, DECAP):
                units[unit][0] -= 1
                units[unit][1] -= area

        print(f"\n{before.label} -> {after.label}: cells added, removed and area in um2\n")
        rows = []
        sums = [0, 0, 0.0, 0.0, 0.0]
        for label in classes_in_order:
            if label not in changes:
                continue
            added, removed, area_added, area_removed, area_changed = changes[label]
            net = area_added - area_removed + area_changed
            rows.append([label, f"{added}", f"{removed}", f"{added - removed:+d}", f"{area_added:.0f}",
                         f"{-area_removed:.0f}", f"{area_changed:+.0f}", f"{net:+.0f}"])
            by_stage[label][index][0] += added - removed
            by_stage[label][index][1] += net
            totals[label][0] += added - removed
            totals[label][1] += net
            if label not in (FILL, DECAP):
                sums = [total + value for total, value in zip(sums, changes[label])]
        if not rows:
            print("no change")
            continue
        rows.append(["all but fill", f"{sums[0]}", f"{sums[1]}", f"{sums[0] - sums[1]:+d}", f"{sums[2]:.0f}",
                     f"{-sums[3]:.0f}", f"{sums[4]:+.0f}", f"{sums[2] - sums[3] + sums[4]:+.0f}"])
        print(table(rows, ["class", "added", "removed", "net", "area+", "area-", "resize", "net area"],
                    [34, 7, 7, 7, 8, 8, 8, 9]))
        print(f"\n{before.label} -> {after.label} by unit (fill left out)\n")
        rows = []
        for unit, (count, area) in sorted(units.items(), key=lambda item: -abs(item[1][1])):
            if count or abs(area) >= 0.5:
                rows.append([unit, f"{count:+d}", f"{area:+.0f}"])
                unit_totals[unit][0] += count
                unit_totals[unit][1] += area
        print(table(rows, ["unit", "cells", "area um2"], [40, 8, 10]))

    # Whole growth
    labels = [stage.label for stage in stages[1:]]
    print(f"\nGrowth after synthesis by class, net cells / net area um2 at each stage\n")
    rows = []
    for label in classes_in_order:
        if label not in totals:
            continue
        row = [label]
        for index in range(1, len(stages)):
            count, area = by_stage[label].get(index, [0, 0.0])
            row.append(f"{count:+d}/{area:+.0f}" if count or abs(area) >= 0.5 else "")
        row += [f"{totals[label][0]:+d}", f"{totals[label][1]:+.0f}"]
        rows.append(row)
    print(table(rows, ["class"] + labels + ["cells", "area um2"], [34] + [14] * len(labels) + [8, 10]))

    print("\nGrowth after synthesis by unit (fill left out)\n")
    rows = [[unit, f"{count:+d}", f"{area:+.0f}"]
            for unit, (count, area) in sorted(unit_totals.items(), key=lambda item: -abs(item[1][1]))]
    print(table(rows, ["unit", "cells", "area um2"], [40, 8, 10]))

    findings(stages, new_cells, masters, args)


# Findings
def findings(stages, new_cells, masters, args):
    last = stages[-1]
    print("\nFindings")

    # Wire-length buffers: the driving and loading units, and the distance between them
    pairs = collections.defaultdict(lambda: [0, 0.0, []])
    for name, (index, label, master, unit) in new_cells.items():
        if label != "design repair: wire-length buffers" or name not in last.instances:
            continue
        stage = stages[index]
        source = stage.real_driver(name)
        loads = stage.real_loads(name)
        origin = "port " + source[1].split("[")[0] if source and source[0] == "PIN" else (
            unit_from_name(source[0]) or "top-level glue" if source else "?")
        ends = sorted({"port " + re.sub(r"\[\d+\]$", "", pin) if load == "PIN" else
                       unit_from_name(load) or "top-level glue" for load, pin in loads}) or ["?"]
        key = (origin, ", ".join(ends) if len(ends) <= 2 else f"{len(ends)} units")
        pairs[key][0] += 1
        pairs[key][1] += area_of(master, masters)
        if source and source[0] in stage.places:
            x0, y0 = stage.places[source[0]]
            far = [abs(stage.places[load][0] - x0) + abs(stage.places[load][1] - y0)
                   for load, pin in loads if load in stage.places]
            if far:
                pairs[key][2].append(max(far))
    total = sum(count for count, area, spans in pairs.values())
    print(f"\nWire-length buffers in the final layout: {total}, by driving unit -> loading units, with the "
          f"span from the driver to its farthest load (Manhattan, um)\n")
    rows = []
    for (origin, ends), (count, area, spans) in sorted(pairs.items(), key=lambda item: -item[1][0])[:args.top]:
        median = f"{statistics.median(spans):.0f}" if spans else "-"
        rows.append([f"{origin} -> {ends}"[:64], f"{count}", f"{area:.0f}", median])
    print(table(rows, ["driver -> loads", "buffers", "um2", "median span"], [64, 8, 8, 11]))

    # Hold buffers: the registers they guard and the clock arrivals at both ends
    arrivals, starts = read_timing(args.timing) if args.timing else ({}, {})
    guarded = collections.defaultdict(lambda: [0, 0.0, []])
    for name, (index, label, master, unit) in new_cells.items():
        if label != "hold buffers/delay cells" or name not in last.instances:
            continue
        stage = last
        loads = stage.real_loads(name)
        ends = [(load, pin) for load, pin in loads if is_register(stage.instances.get(load, ""), masters)]
        if not ends:
            ports = sorted({re.sub(r"\[\d+\]$", "", pin) for load, pin in loads if load == "PIN"})
            key = ("(output)", "port " + ", ".join(ports)) if ports else ("(logic gate behind)", "")
            guarded[key][0] += 1
            guarded[key][1] += area_of(master, masters)
            continue
        load, pin = ends[0]
        end_unit = unit_from_name(load) or "top-level glue"
        start = starts.get(f"{load}/{pin}")
        start_unit = (unit_from_name(start.rsplit("/", 1)[0]) or "top-level glue") if start else "?"
        if start and start.startswith(("rx_", "ref_", "chirp_", "bus_in", "ring_in", "rst_n", "ring_rst_n",
                                       "scan_")):
            start_unit = "port " + start.split("[")[0]
        key = (start_unit, end_unit)
        guarded[key][0] += 1
        guarded[key][1] += area_of(master, masters)
        clock_pin = f"{load}/CLK"
        if start and clock_pin in arrivals:
            start_clock = start.rsplit("/", 1)[0] + "/CLK"
            if start_clock in arrivals:
                guarded[key][2].append(arrivals[clock_pin] - arrivals[start_clock])
    total = sum(count for count, area, skews in guarded.values())
    print(f"\nHold buffers and delay cells in the final layout: {total}, by launching unit -> capturing unit "
          f"(launch from the worst hold path of the endpoint)")
    if arrivals:
        print("skew: capture minus launch clock arrival at the fast corner, median over the pairs found (ns)")
    print()
    rows = []
    for (start_unit, end_unit), (count, area, skews) in sorted(guarded.items(), key=lambda item: -item[1][0])[
            :args.top]:
        skew = f"{statistics.median(skews):+.3f} ({len(skews)})" if skews else "-"
        rows.append([f"{start_unit} -> {end_unit}"[:64], f"{count}", f"{area:.0f}", skew])
    print(table(rows, ["launch -> capture", "cells", "um2", "skew ns (pairs)"], [64, 6, 7, 16]))

    # Registers that carry the most hold cells
    per_register = collections.Counter()
    for name, (index, label, master, unit) in new_cells.items():
        if label == "hold buffers/delay cells" and name in last.instances:
            for load, pin in last.real_loads(name):
                if is_register(last.instances.get(load, ""), masters):
                    per_register[re.sub(r"\[\d+\]", "[*]", load)] += 1
    print("\nRegister groups (bits folded) with the most hold cells in front\n")
    rows = [[register[:72], f"{count}"] for register, count in per_register.most_common(args.top)]
    print(table(rows, ["registers", "cells"], [72, 6]))


def read_timing(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    arrivals = {}
    starts = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) >= 4:
                arrivals[fields[2]] = max(arrivals.get(fields[2], -1e9), float(fields[3]))
            elif fields[0] == "slack" and len(fields) >= 7 and fields[1] == "min":
                starts.setdefault(fields[5], fields[6])
    if not arrivals or not starts:
        fail(f"no clock arrivals or hold slacks in {path}")
    return arrivals, starts


if __name__ == "__main__":
    main()
