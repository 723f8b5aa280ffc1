#!/usr/bin/env python3
"""Power of the final layout by unit and group, with the registers' load activity and clock gating"""

import argparse
import ast
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_growth  # noqa: E402
import load_share  # noqa: E402
import power_groups  # noqa: E402


def fail(message):
    print(f"power_table: FAIL {message}")
    sys.exit(1)


cell_growth.fail = fail
load_share.fail = fail
power_groups.fail = fail

GROUPS = ["clock network", "registers", "combinational", "SRAMs"]
CLOCK_TREE = "clock tree"
UNATTRIBUTED = "ports, no unit"
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
CLOCK_PINS = ("CLK", "GATE_N", "GATE", "A_CLK")
IDLE_SHARES = (0.01, 0.10)
REGISTER_ROWS = 20
AIMS = (0.20, 0.30)

# The clock gate's energy is read at a clock slew of 0.1 ns and an output load of 0.02 pF, one leaf buffer and its
# wire. Anywhere between 0.02 and 0.33 ns and between 0.001 and 0.065 pF its tables stay within 5 % of that.
GATE_CELL = "sg13g2_slgcp_1"
GATE_SLEW_NS = 0.1
GATE_LOAD_PF = 0.02


# Units
# The patterns are the layout picture's, first match wins, so the table and the picture agree. The RLS engine is
# split from the reference taps and the gain distribution, which the picture draws in one colour.
def read_units(path):
    try:
        tree = ast.parse(open(path).read())
    except (OSError, SyntaxError) as error:
        fail(f"cannot read the units of {path}: {error}")
    for node in tree.body:
        if isinstance(node, ast.Assign) and [target.id for target in node.targets
                                             if isinstance(target, ast.Name)] == ["UNITS"]:
            units = []
            for label, colour, code, pattern in ast.literal_eval(node.value):
                if label.startswith("RLS engine"):
                    units.append(("RLS engine", re.compile(r"u_rls_engine\.|u_gate_rls\.")))
                    units.append(("reference taps and gain distribution", re.compile(pattern)))
                else:
                    units.append((label, re.compile(pattern)))
            return units
    fail(f"no UNITS table in {path}")


# Instance table of a power run
def read_instances(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(lines) < 2 or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                                  "total_w"]:
        fail(f"{path} has no instance table")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number} has {len(fields)} fields")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path} line {number} unreadable: {line[:80]}")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path} line {number} is not a number: {line[:80]}")
        instances[fields[0]] = (fields[1], *values)
    return instances


# Activity of the simulation: toggles per second and share of time at 1, for each pin and port
def read_activity(path):
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        with open(path) as text:
            for number, line in enumerate(text, start=1):
                if not line.startswith("set "):
                    continue
                match = entry.match(line.rstrip("\n"))
                if not match:
                    fail(f"{path} line {number} unreadable: {line[:80]}")
                try:
                    activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)),
                                                                          float(match.group(3)))
                except ValueError:
                    fail(f"{path} line {number} unreadable: {line[:80]}")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not activity:
        fail(f"no activity in {path}")
    return activity


# Final netlist: master, pins and nets of each instance, and the ports
def read_netlist(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    instances = {}
    inputs = set()
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] == "input":
            declaration = words[1].split()
            bits = re.match(r"\[(\d+):(\d+)\]", declaration[0]) if len(declaration) > 1 else None
            if bits:
                high, low = int(bits.group(1)), int(bits.group(2))
                inputs.update(f"{declaration[1]}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(declaration[0])
            continue
        if words[0] not in masters:
            continue
        match = header.match(statement)
        if not match:
            fail(f"{path}: cannot read the instance {statement.strip()[:80]}")
        pins = []
        for pin, nets in connection.findall(match.group(3)):
            for net in nets.strip("{}").split(","):
                net = net.strip().lstrip("\\").strip()
                if net and "'" not in net:
                    pins.append((pin, net))
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        fail(f"no cell instance in {path}")
    return instances, inputs


class Design:
    def __init__(self, netlist, inputs, masters, units):
        self.netlist = netlist
        self.inputs = inputs
        self.masters = masters
        self.units = units
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in netlist.items():
            directions = masters[master]["pins"]
            for pin, net in pins:
                direction = directions.get(pin, directions.get(f"{pin}[0]", "INPUT"))
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.unit_memo = {}

    def pin_net(self, name, wanted):
        for pin, net in self.netlist[name][1]:
            if pin == wanted:
                return net
        return None

    def input_nets(self, name):
        directions = self.masters[self.netlist[name][0]]["pins"]
        return [net for pin, net in self.netlist[name][1]
                if directions.get(pin, directions.get(f"{pin}[0]", "INPUT")) != "OUTPUT"]

    def named_unit(self, name):
        for label, pattern in self.units:
            if pattern.match(name):
                return label
        return None

    # A cell that the layout added takes the unit of the cell that drives it, through other added cells; one driven
    # from a port, or with no input, takes the unit of its loads when they share one.
    def unit(self, name):
        if name in self.unit_memo:
            return self.unit_memo[name]
        unit = self.named_unit(name)
        if unit is None and name in self.netlist:
            self.unit_memo[name] = None
            for net in self.input_nets(name):
                driver = self.drivers.get(net)
                if driver:
                    unit = self.unit(driver[0])
                if unit:
                    break
            if unit is None:
                found = {self.unit(load) for net in self.output_nets(name) for load, pin in self.loads[net]}
                found.discard(None)
                if len(found) == 1:
                    unit = found.pop()
        self.unit_memo[name] = unit
        return unit

    def output_nets(self, name):
        directions = self.masters[self.netlist[name][0]]["pins"]
        return [net for pin, net in self.netlist[name][1] if directions.get(pin) == "OUTPUT"]

    # Value of a net tied to a constant through buffers and inverters, None for a live net
    def constant(self, net):
        inverted = 0
        for step in range(100):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            master = self.netlist[driver[0]][0]
            if master == "sg13g2_tiehi":
                return 1 ^ inverted
            if master == "sg13g2_tielo":
                return inverted
            if re.match(r"sg13g2_inv_\d+$", master):
                inverted ^= 1
            elif not re.match(r"sg13g2_buf_\d+$", master):
                return None
            net = self.pin_net(driver[0], "A")
        return None

    # Clock path of a clock pin back to its port: the buffers and inverters on it, and the nearest clock gate
    def clock_path(self, net):
        path = []
        gate = None
        for step in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                return (net if net in self.inputs else None), gate, path
            name = driver[0]
            master = self.netlist[name][0]
            if "lgcp" in master:
                gate = gate or name
                path.append(name)
                net = self.pin_net(name, "CLK")
            elif re.match(r"sg13g2_(buf|inv)_\d+$", master):
                path.append(name)
                net = self.pin_net(name, "A")
            else:
                return None, gate, path
        return None, gate, path


def clock_pin(master, pins):
    names = {pin for pin, net in pins}
    if "lgcp" in master:
        return "CLK" if "CLK" in names else None
    return next((pin for pin in CLOCK_PINS if pin in names), None)


def word_of(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


def register_of(word):
    return re.sub(r"^g_lane\[\d+\]", "g_lane[N]", re.sub(r"g_channel\[\d+\]", "g_channel[M]", word))


def fit_line(points):
    """Least squares of y on x: intercept and slope"""
    count = len(points)
    sx = sum(x for x, y in points)
    sy = sum(y for x, y in points)
    sxx = sum(x * x for x, y in points)
    sxy = sum(x * y for x, y in points)
    if count < 10 or count * sxx == sx * sx:
        return None
    slope = (count * sxy - sx * sy) / (count * sxx - sx * sx)
    return (sy - slope * sx) / count, slope


def fit_clock_energy(samples):
    """Least squares of internal power on clock cycles and data changes per second, through the origin"""
    sxx = sum(cycles * cycles for cycles, changes, power in samples)
    sxy = sum(cycles * changes for cycles, changes, power in samples)
    syy = sum(changes * changes for cycles, changes, power in samples)
    sxp = sum(cycles * power for cycles, changes, power in samples)
    syp = sum(changes * power for cycles, changes, power in samples)
    determinant = sxx * syy - sxy * sxy
    if len(samples) < 10 or determinant <= 0.0:
        return None
    clock = (sxp * syy - syp * sxy) / determinant
    data = (syp * sxx - sxp * sxy) / determinant
    residual = math.sqrt(sum((power - clock * cycles - data * changes) ** 2 for cycles, changes, power in samples)
                         / len(samples))
    return clock, data, residual


def activity_row(label, values):
    return [label, f"{values['bits']:.0f}", f"{values['ring']:.0f}", f"{values['enable']:.0f}",
            f"{values['changes'] / values['bits']:.3f}", f"{values['idle1']:.0f}", f"{values['idle10']:.0f}",
            f"{values['gated']:.0f}", f"{values['live']:.0f}"]


def pin_row(label, values):
    return [label, mw(values["internal"]), mw(values["pins"]), mw(values["enable10"]), mw(values["plain10"]),
            mw(values["bound"]), mw(values["leaf bound"])]


def hold_row(label, values):
    held = values["held1"] + values["held2"]
    return [label, f"{values['enable']:.0f}", f"{values['held1']:.0f}", f"{values['held2']:.0f}",
            f"{values['lost']:.0f}", f"{values['held changes'] / held:.3f}" if held else "-",
            f"{values['load'] / held:.3f}" if held else "-", mw(values["load saving"])]


def table(headers, rows, widths):
    lines = [" ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                      for index, (text, width) in enumerate(zip(headers, widths)))]
    lines.append("-" * (sum(widths) + len(widths) - 1))
    for row in rows:
        if row is None:
            lines.append(lines[1])
            continue
        lines.append(" ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                              for index, (text, width) in enumerate(zip(row, widths))))
    return "\n".join(lines)


def mw(watts):
    return f"{1e3 * watts:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.error = lambda message: fail(message)
    parser.add_argument("--instances", required=True, help="instance power table of the main run")
    parser.add_argument("--activity", required=True, help="activity of the main run, per pin")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--liberty", required=True, help="cell Liberty of the power run's corner")
    parser.add_argument("--units", default="flow/picture.py", help="file with the picture's UNITS table")
    parser.add_argument("--design", default="design.json", help="clock ports and periods")
    parser.add_argument("--label", default="workload", help="name of the main run")
    parser.add_argument("--compare", action="append", default=[], metavar="LABEL=TABLE",
                        help="instance power table of another run of the same netlist, repeated")
    args = parser.parse_args()

    try:
        clocks = {clock["port"]: 1e9 / clock["period_ns"] for clock in json.load(open(args.design))["clocks"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the clocks of {args.design}: {error}")
    units = read_units(args.units)
    masters = cell_growth.read_lef(args.lef)
    runs = [(args.label, read_instances(args.instances))]
    for item in args.compare:
        label, separator, path = item.partition("=")
        if not separator:
            fail(f"--compare wants LABEL=TABLE, got {item}")
        runs.append((label, read_instances(path)))
    activity = read_activity(args.activity)
    netlist, inputs = read_netlist(args.netlist, masters)
    design = Design(netlist, inputs, masters, units)
    instances = runs[0][1]
    print(f"read {len(instances)} instances, {len(activity)} pin activities, {len(netlist)} netlist cells",
          file=sys.stderr)

    # Every instance in the netlist, but the physical cells, which the netlist leaves out
    missing = [name for name, values in instances.items()
               if name not in netlist and not PHYSICAL.match(values[0])]
    if missing:
        fail(f"{len(missing)} instances of {args.instances} are not in {args.netlist}, such as {missing[0]}")
    absent = [name for name in netlist if name not in instances]
    if absent:
        fail(f"{len(absent)} cells of {args.netlist} are not in {args.instances}, such as {absent[0]}")
    for label, table_instances in runs[1:]:
        if set(table_instances) != set(instances):
            fail(f"the {label} table holds other instances than the {args.label} table")

    # Clock sinks and the buffers above them
    sinks = {}
    buffer_units = collections.defaultdict(collections.Counter)
    leaf_sinks = collections.Counter()
    below_gate = set()
    unrooted = []
    for name, (master, pins) in netlist.items():
        group = power_groups.group_of(name, master)
        if group not in ("registers", "SRAMs") and "lgcp" not in master:
            continue
        pin = clock_pin(master, pins)
        if pin is None:
            continue
        root, gate, path = design.clock_path(design.pin_net(name, pin))
        if root not in clocks:
            unrooted.append(name)
            continue
        unit = design.unit(name) or UNATTRIBUTED
        leaf = path[0] if path and path[0].startswith(("clkbuf_", "clkload_")) else None
        sinks[name] = (root, gate, unit, leaf)
        if leaf:
            leaf_sinks[leaf] += 1
        below = gate is not None
        for step in path:
            if step == gate:
                below = False
            if step.startswith(("clkbuf_", "clkload_")):
                buffer_units[step][unit] += 1
                if below:
                    below_gate.add(step)
    if unrooted:
        fail(f"{len(unrooted)} clock pins reach no clock port, such as {unrooted[0]}")

    # Unit and group of every instance
    def row_of(name, master):
        group = power_groups.group_of(name, master)
        if group == "clock network" and "lgcp" not in master:
            return CLOCK_TREE, group
        if name not in netlist:
            return UNATTRIBUTED, group
        return design.unit(name) or UNATTRIBUTED, group

    rows = [label for label, pattern in units] + [UNATTRIBUTED, CLOCK_TREE]
    places = {name: row_of(name, values[0]) for name, values in instances.items()}
    totals = []
    for label, table_instances in runs:
        power = collections.defaultdict(float)
        for name, values in table_instances.items():
            power[places[name]] += values[4]
        totals.append(power)

    # Clock buffers whose every sink lies in one unit go with that unit
    owned = collections.defaultdict(float)
    shared_leaf = 0.0
    for name, counts in buffer_units.items():
        power = instances[name][4]
        if len(counts) == 1:
            owned[next(iter(counts))] += power
        elif name.startswith("clkbuf_leaf"):
            shared_leaf += power

    # Clock tree by level
    levels = collections.defaultdict(lambda: [0, 0.0])
    for name, values in instances.items():
        if places[name][0] != CLOCK_TREE:
            continue
        if name in leaf_sinks:
            level = "leaf buffers, driving the sinks"
        elif name in below_gate:
            level = "buffers between a gate and its leaves"
        else:
            level = "trunk from the port to the gates and leaves"
        levels[level][0] += 1
        levels[level][1] += values[4]

    # Power by unit and group
    main_power = totals[0]
    grand = sum(values[4] for values in instances.values())
    if grand <= 0.0:
        fail("total power is zero")
    lines = []
    for row in rows:
        values = [main_power[(row, group)] for group in GROUPS]
        total = sum(values)
        with_tree = total + owned[row] if row != CLOCK_TREE else total - sum(owned.values())
        lines.append([row] + [mw(value) for value in values] + [mw(total), f"{100 * total / grand:.1f}",
                                                                  mw(with_tree), f"{100 * with_tree / grand:.1f}"])
    lines.append(None)
    lines.append(["all"] + [mw(sum(main_power[(row, group)] for row in rows)) for group in GROUPS]
                 + [mw(grand), "100.0", mw(grand), "100.0"])
    print(f"Power at the {args.label} by unit and group, mW (typical corner)\n")
    print(table(["unit", "clock", "registers", "logic", "SRAMs", "total", "%", "with tree", "%"], lines,
                [38, 8, 9, 8, 7, 8, 5, 9, 5]))
    print(f"\n'with tree' adds to a unit the clock buffers whose every sink is in it, and leaves the shared trunk "
          f"on the\nclock tree's line. Leaf buffers with sinks in several units: {mw(shared_leaf)} mW, left on "
          f"that line.")

    tree_rows = [[level, f"{count}", mw(power)] for level, (count, power) in sorted(levels.items())]
    print(f"\nClock tree at the {args.label} by level\n")
    print(table(["level", "buffers", "mW"], tree_rows, [46, 8, 8]))

    # Combinational logic of synthesis and buffers of the layout
    logic_rows = []
    for row in rows[:-1]:
        cells = [name for name, place in places.items() if place == (row, "combinational")]
        added = sum(instances[name][4] for name in cells if design.named_unit(name) is None)
        logic_rows.append([row, mw(sum(instances[name][4] for name in cells) - added), mw(added)])
    print(f"\nCombinational logic at the {args.label} by unit, mW: cells of synthesis and cells that the layout "
          f"added\n")
    print(table(["unit", "synthesis", "layout"], logic_rows, [38, 10, 8]))

    # Registers: load activity, clock gating and clock pin power
    changes = {}
    samples = collections.defaultdict(list)
    unannotated = []
    for name, (root, gate, unit, leaf) in sinks.items():
        master = netlist[name][0]
        if power_groups.group_of(name, master) != "registers":
            continue
        pin = clock_pin(master, netlist[name][1])
        output = activity.get(f"{name}.Q")
        clock = activity.get(f"{name}.{pin}")
        if output is None or clock is None or name not in instances:
            unannotated.append(name)
            continue
        changes[name] = output[0] / clocks[root]
        samples[master].append((clock[0] / 2.0, output[0], instances[name][1]))
    if unannotated:
        fail(f"{len(unannotated)} registers have no activity or power, such as {unannotated[0]}")
    energies = {}
    fit_rows = []
    for master, points in sorted(samples.items()):
        fit = fit_clock_energy(points)
        if fit is None:
            fail(f"too few {master} to fit its clock energy")
        energies[master] = fit
        mean = sum(power for cycles, changes_per_second, power in points) / len(points)
        fit_rows.append([master, f"{len(points)}", f"{1e15 * fit[0]:.2f}", f"{1e15 * fit[1]:.2f}",
                         f"{1e6 * mean:.3f}", f"{1e6 * fit[2]:.3f}"])

    gate_enables = {}
    for name, values in netlist.items():
        if "lgcp" in values[0]:
            enable = activity.get(f"{name}.GATE")
            output = activity.get(f"{name}.GCLK")
            clock = activity.get(f"{name}.CLK")
            if enable is None or output is None or clock is None or clock[0] <= 0.0:
                fail(f"clock gate {name} has no activity")
            gate_enables[name] = (design.constant(design.pin_net(name, "GATE")) == 1, output[0] / clock[0])

    # Hold gates of the enable flops and their load share
    # A flop with an enable in the RTL keeps the name synthesis gave it ($_DFFE_, $_SDFFE_).
    library = load_share.Library(args.liberty)
    finder = load_share.HoldFinder(design, library, activity)
    enable_flops = sorted(name for name in changes
                          if "dllrq" not in netlist[name][0] and re.search(r"\$_S?DFFE_", name))
    holds = {name: finder.find(name) for name in enable_flops}
    if enable_flops and not any(holds.values()):
        fail(f"no hold gate found in front of any of the {len(enable_flops)} enable flops")

    # Flops by unit
    def leaf_power(name):
        leaf = sinks[name][3]
        return instances[leaf][4] / leaf_sinks[leaf] if leaf else 0.0

    activity_rows = []
    pin_rows = []
    hold_rows = []
    sums = collections.defaultdict(float)
    for row in rows:
        names = [name for name in changes if sinks[name][2] == row and "dllrq" not in netlist[name][0]]
        if not names:
            continue
        pin_power = {}
        for name in names:
            cycles = activity[f"{name}.{clock_pin(*netlist[name])}"][0] / 2
            pin_power[name] = energies[netlist[name][0]][0] * cycles
        enabled = {name for name in names if re.search(r"\$_S?DFFE_", name)}
        gated = [name for name in names if sinks[name][1]]
        quiet = {name for name in names if changes[name] < IDLE_SHARES[1]}
        values = {
            "bits": len(names),
            "ring": sum(1 for name in names if sinks[name][0] != "clk"),
            "enable": len(enabled),
            "changes": sum(changes[name] for name in names),
            "idle1": sum(1 for name in names if changes[name] < IDLE_SHARES[0]),
            "idle10": len(quiet),
            "gated": len(gated),
            "live": sum(1 for name in gated if not gate_enables[sinks[name][1]][0]),
            "internal": sum(instances[name][1] for name in names),
            "pins": sum(pin_power.values()),
            "enable10": sum(pin_power[name] for name in quiet & enabled),
            "plain10": sum(pin_power[name] for name in quiet - enabled),
            "bound": sum(pin_power[name] * (1.0 - min(changes[name], 1.0)) for name in enabled),
            "leaf bound": sum(leaf_power(name) * (1.0 - min(changes[name], 1.0)) for name in enabled),
            "held1": sum(1 for name in enabled if holds[name] and len(holds[name][2]) == 1),
            "held2": sum(1 for name in enabled if holds[name] and len(holds[name][2]) > 1),
            "lost": sum(1 for name in enabled if not holds[name]),
            "held changes": sum(changes[name] for name in enabled if holds[name]),
            "load": sum(holds[name][0] for name in enabled if holds[name]),
            "load saving": sum((pin_power[name] + leaf_power(name)) * (1.0 - holds[name][0])
                               for name in enabled if holds[name]),
        }
        for key, value in values.items():
            sums[key] += value
        activity_rows.append(activity_row(row, values))
        pin_rows.append(pin_row(row, values))
        hold_rows.append(hold_row(row, values))
    activity_rows += [None, activity_row("all", sums)]
    pin_rows += [None, pin_row("all", sums)]
    hold_rows += [None, hold_row("all", sums)]
    print(f"\nFlip-flops by unit at the {args.label}: changes and clock gates\n")
    print(table(["unit", "bits", "ring", "enable", "chg/cyc", "<1%", "<10%", "gated", "live"], activity_rows,
                [38, 6, 5, 7, 8, 6, 6, 6, 6]))
    print("\nchg/cyc is the mean share of its own clock's cycles in which a flop's output changes (toggles per "
          "second\nover the clock frequency). A load of the value a flop already holds does not toggle, so this is "
          "a lower\nbound of the share of cycles with a load. <1% and <10% count the flops that change in fewer "
          "cycles.\n'ring' flops run on ring_clk, the rest on clk. 'enable' flops have an enable in the RTL. 'gated' "
          "flops have a\nclock gate on their clock path, 'live' those whose gate enable is not tied high.")
    print(f"\nFlip-flops by unit at the {args.label}: internal power and its part at the clock pins, mW\n")
    print(table(["unit", "internal", "clk pins", "enable<10%", "plain<10%", "gating bound", "leaves"], pin_rows,
                [38, 9, 9, 11, 10, 13, 8]))
    print("\n'clk pins' is the fitted energy per clock cycle times the cycles. 'enable<10%' and 'plain<10%' are "
          "the clock\npin power of the flops under 10% with and without an enable. 'gating bound' is the most that "
          "gating every\nenable flop could save at its clock pins: each one's pin power times its share of cycles "
          "without a change.\n'leaves' is the same for the leaf buffers, whose power is shared evenly among their "
          "sinks.")
    print(f"\nEnable flops by unit at the {args.label}: hold gates and the share of cycles with a load\n")
    print(table(["unit", "enable", "one net", "two nets", "not found", "chg/cyc", "load/cyc", "saving"], hold_rows,
                [38, 7, 8, 9, 10, 8, 9, 8]))
    print("\nA hold gate passes the flop's own output back to D. 'one net' counts the flops whose hold gate has a "
          "select\nnet, whose share of cycles at its load polarity is the load share (load/cyc). 'two nets' counts "
          "those that\nhold only with two nets at their hold polarity, whose load share is bounded by the sum of the "
          "two. chg/cyc\nis over the same flops. 'saving' is their clock pins and leaf shares times the share of "
          "cycles without a\n"
          "load, in mW, before the cost of the gates.")

    # Flops by enable and change share, with the words they form
    classes = collections.defaultdict(lambda: [0, set(), 0.0, 0.0, 0.0])
    for name in changes:
        if "dllrq" in netlist[name][0]:
            continue
        enabled = "enable" if re.search(r"\$_S?DFFE_", name) else "no enable"
        share = "under 10%" if changes[name] < IDLE_SHARES[1] else "10% or more"
        pin = energies[netlist[name][0]][0] * activity[f"{name}.{clock_pin(*netlist[name])}"][0] / 2
        entry = classes[(enabled, share)]
        entry[0] += 1
        entry[1].add(re.sub(r"(\[\d+\])+$", "", name.split("$")[0]))
        entry[2] += pin
        entry[3] += leaf_power(name)
        entry[4] += (pin + leaf_power(name)) * (1.0 - min(changes[name], 1.0))
    class_rows = [[f"{enabled}, changes in {share} of cycles", f"{bits}", f"{len(words)}", mw(pin), mw(leaf),
                   mw(bound)] for (enabled, share), (bits, words, pin, leaf, bound) in sorted(classes.items())]
    print(f"\nFlip-flops by enable and changes at the {args.label}: clock pins, their share of the leaf buffers, and "
          f"the\nmost that gating could save (both times the share of cycles without a change), mW\n")
    print(table(["flops", "bits", "words", "clk pins", "leaves", "unchanged"], class_rows, [46, 6, 6, 9, 8, 10]))
    print("\nA word is a register of the RTL in one lane or channel.")

    # Registers by name, across the lanes and channels
    registers = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name in changes:
        if "dllrq" in netlist[name][0]:
            continue
        base = re.sub(r"(\[\d+\])+$", "", name.split("$")[0])
        base = re.sub(r"^g_lane\[\d+\]", "g_lane[N]", re.sub(r"g_channel\[\d+\]", "g_channel[M]", base))
        entry = registers[base]
        pin = energies[netlist[name][0]][0] * activity[f"{name}.{clock_pin(*netlist[name])}"][0] / 2
        entry[0] += 1
        entry[1] += 1 if re.search(r"\$_S?DFFE_", name) else 0
        entry[2] += changes[name]
        entry[3] += pin
        entry[4] += pin * (1.0 - min(changes[name], 1.0))
    ranked = sorted(registers.items(), key=lambda item: -item[1][4])[:REGISTER_ROWS]
    register_rows = [[base, f"{bits}", f"{enabled}", f"{change_sum / bits:.3f}", mw(pin), mw(bound)]
                     for base, (bits, enabled, change_sum, pin, bound) in ranked]
    print(f"\nRegisters with the most clock pin power in cycles without a change, at the {args.label}\n")
    print(table(["register", "bits", "enable", "chg/cyc", "clk pin", "unchanged"], register_rows,
                [56, 6, 7, 8, 8, 10]))

    # Word gates
    # A word is gated with one gate for each select net that gains, or with one gate on all of them, whose load
    # share is then bounded by the sum of theirs, whichever saves more. Each gate costs its own energy at its clock
    # pin, and at its output in the cycles it passes, and a leaf buffer of the clock tree that feeds it every cycle.
    gate_clock = library.energy(GATE_CELL, "CLK", "", GATE_SLEW_NS, GATE_LOAD_PF) * 1e-12
    gate_open = library.energy(GATE_CELL, "GCLK", "CLK", GATE_SLEW_NS, GATE_LOAD_PF) * 1e-12
    main_clock = max(clocks, key=clocks.get)
    leaf_masters = collections.Counter(netlist[leaf][0] for leaf in leaf_sinks)
    feeder = leaf_masters.most_common(1)[0][0] if leaf_masters else None
    leaf_points = [(count, instances[leaf][4]) for leaf, count in leaf_sinks.items()
                   if netlist[leaf][0] == feeder and all(sinks[name][0] == main_clock for name, pin in
                                                         design.loads[design.output_nets(leaf)[0]] if name in sinks)]
    leaf_fit = fit_line(leaf_points)
    if leaf_fit is None:
        fail("too few leaf buffers to fit their power against their sinks")
    feed_power = leaf_fit[0] + leaf_fit[1]

    def gate_cost(share, frequency):
        return frequency * (gate_clock + share * gate_open) + feed_power * frequency / clocks[main_clock]

    def flop_clock(name):
        return energies[netlist[name][0]][0] * activity[f"{name}.{clock_pin(*netlist[name])}"][0] / 2 \
            + leaf_power(name)

    selects = collections.defaultdict(lambda: collections.defaultdict(list))
    for name in enable_flops:
        if holds[name]:
            selects[word_of(name)][holds[name][2]].append(name)
    plans = {}
    for word, groups in selects.items():
        frequency = clocks[sinks[next(iter(groups.values()))[0]][0]]
        shares = {select: max(holds[name][0] for name in names) for select, names in groups.items()}
        names = [name for members in groups.values() for name in members]
        clock = sum(flop_clock(name) for name in names)
        gains = {select: sum(flop_clock(name) for name in members) * (1.0 - shares[select])
                 - gate_cost(shares[select], frequency) for select, members in groups.items()}
        kept = [select for select, gain in gains.items() if gain > 0.0]
        separate = sum(gains[select] for select in kept)
        together_share = min(1.0, sum(shares.values()))
        together_cost = gate_cost(together_share, frequency)
        together = clock * (1.0 - together_share) - together_cost
        if kept and (len(groups) == 1 or separate >= together):
            size = sum(len(groups[select]) for select in kept)
            load = sum(len(groups[select]) * shares[select] for select in kept) / size
            cost = sum(gate_cost(shares[select], frequency) for select in kept)
            plans[word] = (separate, len(kept), load, clock, size, cost)
        else:
            plans[word] = (together, 1, together_share, clock, len(names), together_cost)

    print(f"\nClock gate {GATE_CELL} from {os.path.basename(args.liberty)}: {1e15 * gate_clock:.2f} fJ a clock "
          f"cycle, {1e15 * gate_open:.2f} fJ more a cycle\nit passes ({GATE_SLEW_NS} ns slew, {GATE_LOAD_PF} pF load), "
          f"{1e6 * gate_clock * clocks[main_clock]:.2f} uW closed on {main_clock}. Leaf buffers {feeder} on "
          f"{main_clock}: {1e6 * leaf_fit[0]:.2f} uW\nand {1e6 * leaf_fit[1]:.3f} uW a sink over {len(leaf_points)}, "
          f"so {1e6 * feed_power:.2f} uW to feed one gate.")

    registers = collections.defaultdict(lambda: collections.Counter())
    for name in enable_flops:
        entry = registers[register_of(word_of(name))]
        entry["bits"] += 1
        entry["changes"] += changes[name]
        entry["lost"] += 0 if holds[name] else 1
    for word, (saving, gates, load, clock, bits, cost) in plans.items():
        entry = registers[register_of(word)]
        entry["saving"] += saving
        entry["gates"] += gates
        entry["load"] += load * bits
        entry["held"] += bits
        entry["clock"] += clock
    ranked = sorted(registers.items(), key=lambda item: -item[1]["saving"])[:REGISTER_ROWS]
    register_rows = [[register, f"{entry['bits']}", f"{entry['lost']}", f"{entry['gates']}",
                      f"{entry['changes'] / entry['bits']:.3f}",
                      f"{entry['load'] / entry['held']:.3f}" if entry["held"] else "-", mw(entry["clock"]),
                      mw(entry["saving"])] for register, entry in ranked]
    print(f"\nEnable registers with the most saving from word gates, at the {args.label}\n")
    print(table(["register", "bits", "lost", "gates", "chg/cyc", "load/cyc", "clock", "saving"], register_rows,
                [56, 6, 5, 6, 8, 9, 7, 7]))
    print("\n'lost' counts the flops whose hold gate was not found, which are left out of the gates. 'clock' is "
          "the clock pins\nand leaf shares of the others, 'saving' what their gates save after their own cost, in mW.")

    # Budget against the aims, most saving for each gate first
    order = sorted((word for word, plan in plans.items() if plan[0] > 0.0),
                   key=lambda word: -plans[word][0] / plans[word][1])
    budget_rows = []
    total = gates = bits = costs = 0
    reached = {}
    for index, word in enumerate(order, start=1):
        saving, count, load, clock, size, cost = plans[word]
        total += saving
        gates += count
        bits += size
        costs += cost
        for aim in AIMS:
            if aim not in reached and total >= aim * grand:
                reached[aim] = (index, gates, bits, total, costs)
        if index in (10, 25, 50, 100, 150, 200, 250, 300) or index == len(order):
            budget_rows.append([f"{index}", f"{gates}", f"{bits}", mw(total), f"{mw(grand - total)}"])
    print(f"\nWord gates at the {args.label}, most saving for each gate first\n")
    print(table(["words", "gates", "bits", "saving", "remaining"], budget_rows, [8, 7, 7, 8, 10]))
    for aim in AIMS:
        if aim in reached:
            index, count, size, saved, cost = reached[aim]
            print(f"{100 * aim:.0f} % aim ({mw(aim * grand)} mW, at most {mw((1 - aim) * grand)} mW): reached with "
                  f"{index} words, {count} gates and {size} flops, {mw(saved)} mW after {mw(cost)} mW of gates")
        else:
            print(f"{100 * aim:.0f} % aim ({mw(aim * grand)} mW, at most {mw((1 - aim) * grand)} mW): not reached, "
                  f"{mw(total)} mW with all {len(order)} words and {gates} gates")
    lost = [name for name in enable_flops if not holds[name]]
    gross = sum(plans[word][0] + plans[word][5] for word in order)
    print(f"Words with a hold gate: {len(plans)}, {sum(1 for name in enable_flops if holds[name])} flops, "
          f"{mw(sum(plan[3] for plan in plans.values()))} mW of clock pins and leaves. The gates of the {len(order)} "
          f"words\nthat gain save {mw(gross)} mW and cost {mw(sum(plans[word][5] for word in order))} mW. Enable "
          f"flops without a hold gate found: {len(lost)}, {mw(sum(flop_clock(name) for name in lost))} mW.")
    first_aim = reached.get(AIMS[0], (len(order),))[0]
    chosen = collections.defaultdict(lambda: collections.Counter())
    for word in order[:first_aim]:
        saving, count, load, clock, size, cost = plans[word]
        entry = chosen[register_of(word)]
        entry["words"] += 1
        entry["gates"] += count
        entry["bits"] += size
        entry["load"] += load * size
        entry["saving"] += saving
    chosen_rows = [[register, f"{entry['words']}", f"{entry['gates']}", f"{entry['bits']}",
                    f"{entry['load'] / entry['bits']:.3f}", mw(entry["saving"])]
                   for register, entry in sorted(chosen.items(), key=lambda item: -item[1]["saving"])]
    print(f"\nThe first {first_aim} words by register\n")
    print(table(["register", "words", "gates", "bits", "load/cyc", "saving"], chosen_rows, [56, 6, 6, 6, 9, 7]))

    print("\nClock energy of the flops: internal power fitted to clock cycles and output changes per second\n")
    print(table(["master", "flops", "fJ/cycle", "fJ/change", "mean uW", "rms uW"], fit_rows,
                [20, 7, 9, 10, 9, 8]))

    gate_rows = []
    behind = collections.Counter(sinks[name][1] for name in changes)
    for name, (tied, open_share) in sorted(gate_enables.items()):
        gate_rows.append([name, design.unit(name) or UNATTRIBUTED, f"{behind[name]}",
                          "tied high" if tied else "live", f"{100 * open_share:.1f}"])
    print(f"\nClock gates at the {args.label}: registers behind each and the share of clock cycles it passes\n")
    print(table(["gate", "unit", "regs", "enable", "open %"], gate_rows, [34, 38, 6, 10, 7]))

    # Runs side by side
    print("\nPower by group and run, mW\n")
    group_rows = []
    for group in GROUPS:
        group_rows.append([group] + [mw(sum(power[(row, group)] for row in rows)) for power in totals])
    group_rows.append(None)
    group_rows.append(["all"] + [mw(sum(power.values())) for power in totals])
    labels = [label for label, table_instances in runs]
    print(table(["group"] + labels, group_rows, [38] + [12] * len(labels)))
    print("\nPower by unit and run, mW (clock tree on its own line)\n")
    unit_rows = [[row] + [mw(sum(power[(row, group)] for group in GROUPS)) for power in totals] for row in rows]
    print(table(["unit"] + labels, unit_rows, [38] + [12] * len(labels)))

    # Agreement with the tables
    print()
    status = 0
    for label, table_instances in runs:
        table_total = sum(values[4] for values in table_instances.values())
        summed = sum(totals[labels.index(label)].values())
        verdict = "ok" if abs(summed - table_total) <= 1e-9 * max(table_total, 1.0) else "FAIL"
        status |= verdict == "FAIL"
        print(f"power_table: {verdict} {label}: {mw(summed)} mW in the rows, {mw(table_total)} mW in its table")
    flops = sum(1 for name in changes if "dllrq" not in netlist[name][0])
    print(f"power_table: ok {flops} flops and {len(changes) - flops} latches annotated, {len(gate_enables)} clock "
          f"gates")
    held = sum(1 for name in enable_flops if holds[name])
    paired = sum(1 for name in enable_flops if holds[name] and len(holds[name][2]) > 1)
    print(f"power_table: ok {len(enable_flops)} enable flops: hold gates on one net {held - paired}, on two nets "
          f"{paired}, not found {len(enable_flops) - held}")
    if status:
        fail("the rows do not add up to the tables")
    print(f"power_table: PASS {mw(grand)} mW at the {args.label}")


if __name__ == "__main__":
    main()
