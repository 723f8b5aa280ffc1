#!/usr/bin/env python3
"""Read a set of hand-off views back: the same pins in every view, arcs for every budgeted port, and timing models
that agree with the port timing of the extracted layout."""

import argparse
import os
import re
import subprocess
import sys

TOLERANCE_NS = 0.020
SHOWN = 20

problems = []


def problem(message):
    problems.append(message)


def opened(path):
    """The file's text lines, or None after a problem if it is missing or unreadable."""
    if not os.path.isfile(path):
        problem(f"missing {path}")
        return None
    try:
        with open(path, errors="strict") as file:
            return file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        problem(f"cannot read {path}: {error}")
        return None


def bits(name, first, last):
    if first is None:
        return [name]
    step = 1 if int(last) >= int(first) else -1
    return [f"{name}[{index}]" for index in range(int(first), int(last) + step, step)]


# Abstract and technology LEF
def read_lef(path, design):
    lines = opened(path)
    if lines is None:
        return None
    pins, layers, pin, inside = {}, set(), None, False
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1:2] == [design]
        elif inside and words[0] == "PIN":
            pin = words[1].replace("\\", "")
            pins[pin] = {"direction": None, "use": "SIGNAL"}
        elif inside and pin and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0].lower()] = words[1]
        elif inside and words[0] == "LAYER":
            layers.add(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1].replace("\\", "") == pin:
            pin = None
        elif words[0] == "END" and words[1:2] == [design]:
            inside = False
    if not pins:
        problem(f"{path}: no pins of macro {design}")
        return None
    return pins, layers


def read_tech_layers(path):
    lines = opened(path)
    if lines is None:
        return None
    return {line.split()[1] for line in lines if line.split()[:1] == ["LAYER"] and len(line.split()) > 1}


# Netlist: ports of the top module and the number of physical cells
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.+?);")


def read_netlist(path, design, physical_cells):
    lines = opened(path)
    if lines is None:
        return None
    ports, physical, inside = {}, 0, False
    physical_pattern = re.compile(r"^\s*(" + "|".join(re.escape(cell) for cell in physical_cells) + r")\s")
    for line in lines:
        if not inside:
            inside = re.match(rf"\s*module\s+{re.escape(design)}\b", line) is not None
            continue
        if line.strip().startswith("endmodule"):
            break
        match = DECLARATION.match(line)
        if match:
            direction, first, last, names = match.groups()
            for name in names.split(","):
                for bit in bits(name.strip().lstrip("\\").strip(), first, last):
                    ports[bit] = direction
        elif physical_cells and physical_pattern.match(line):
            physical += 1
    if not ports:
        problem(f"{path}: no ports of module {design}")
        return None
    return ports, physical


# Liberty
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind, self.names, self.attributes, self.groups = kind, names, {}, []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if token.strip() and not token.startswith("/*") and not token.startswith("\\")]
    root = Group("file", [])
    stack, position = [root], 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            if not stack:
                raise ValueError("unbalanced braces")
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = value(tokens[position + 2])
            position += 3
        elif following == "(":
            end = tokens.index(")", position + 2)
            arguments = [value(item) for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[token] = arguments
        else:
            raise ValueError(f"unexpected '{token}' near token {position}")
    if len(stack) != 1:
        raise ValueError("unclosed group")
    return root


def numbers(strings):
    return [[float(number) for number in string.split(",")] for string in strings]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.names[0] if group.names else "", {})
        self.variables = [template.get(f"variable_{axis}") for axis in (1, 2)]
        self.axes = []
        for axis in (1, 2):
            index = group.attributes.get(f"index_{axis}", template.get(f"index_{axis}"))
            if index is not None:
                self.axes.append(numbers(index)[0])
        self.values = numbers(group.attributes["values"])
        if len(self.axes) == 1 and len(self.values) == 1:
            self.values = [[value] for value in self.values[0]]

    def at(self, **point):
        """Linear interpolation, and extrapolation off the table's ends, at the given value of each variable."""
        def weights(axis, value):
            if len(axis) == 1:
                return [(0, 1.0)]
            low = max(0, min(len(axis) - 2, sum(1 for item in axis if item <= value) - 1))
            share = (value - axis[low]) / (axis[low + 1] - axis[low])
            return [(low, 1 - share), (low + 1, share)]

        rows = weights(self.axes[0], point[self.variables[0]]) if self.axes else [(0, 1.0)]
        columns = weights(self.axes[1], point[self.variables[1]]) if len(self.axes) > 1 else [(0, 1.0)]
        return sum(row_weight * column_weight * self.values[row][column]
                   for row, row_weight in rows for column, column_weight in columns)


UNIT_NS = {"1ns": 1.0, "1ps": 0.001, "10ps": 0.01, "100ps": 0.1}
UNIT_PF = {"pf": 1.0, "ff": 0.001}


def read_liberty(path, design):
    lines = opened(path)
    if lines is None:
        return None
    try:
        return liberty_cell(parse_liberty("\n".join(lines)), path, design)
    except (ValueError, KeyError, IndexError, TypeError) as error:
        problem(f"cannot read {path}: {error}")
        return None


def liberty_cell(root, path, design):
    libraries = root.each("library")
    cells = [cell for library in libraries for cell in library.each("cell") if cell.names == [design]]
    if len(libraries) != 1 or len(cells) != 1:
        problem(f"{path}: no library with one cell {design}")
        return None
    library, cell = libraries[0], cells[0]
    time_unit = library.attributes.get("time_unit", "1ns").replace(" ", "").lower()
    load_unit = library.attributes.get("capacitive_load_unit", ["1", "pf"])
    if time_unit not in UNIT_NS or load_unit[1].lower() not in UNIT_PF:
        problem(f"{path}: units {time_unit} and {load_unit} are not known here")
        return None
    templates = {group.names[0]: group.attributes for group in library.each("lu_table_template")}
    bus_types = {group.names[0]: group.attributes for group in library.each("type")}
    time_scale, load_scale = UNIT_NS[time_unit], float(load_unit[0]) * UNIT_PF[load_unit[1].lower()]

    # Loads stay in the library's unit, as its tables are

    pins = {}

    def add_pin(name, group, direction):
        arcs = []
        for timing in group.each("timing"):
            tables = {table.kind: Table(table, templates) for table in timing.groups if "values" in table.attributes}
            arcs.append({"related": timing.attributes.get("related_pin", ""),
                         "type": timing.attributes.get("timing_type", "combinational"),
                         "early": "sdf_cond" in timing.attributes, "tables": tables})
        load = {edge: float(group.attributes.get(f"{edge}_capacitance", group.attributes.get("capacitance", 0)))
                for edge in ("rise", "fall")}
        pins[name] = {"direction": group.attributes.get("direction", direction), "arcs": arcs, "load": load}

    for pin in cell.each("pin"):
        add_pin(pin.names[0], pin, None)
    for bus in cell.each("bus"):
        members = bus.each("pin")
        for pin in members:
            add_pin(pin.names[0], pin, bus.attributes.get("direction"))
        if not members:
            bus_type = bus_types.get(bus.attributes.get("bus_type"), {})
            for bit in bits(bus.names[0], bus_type.get("bit_from"), bus_type.get("bit_to")):
                add_pin(bit, Group("pin", [bit]), bus.attributes.get("direction"))
    supplies = {group.names[0] for group in cell.each("pg_pin")}
    return {"pins": pins, "supplies": supplies, "time_scale": time_scale, "load_scale": load_scale}


# Parasitics: the design's name and the ports
def read_spef(path, design):
    if not os.path.isfile(path):
        problem(f"missing {path}")
        return None
    names, ports, section, named = {}, set(), None, None
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "*DESIGN":
                    named = line.split(None, 1)[1].strip().strip('"')
                elif words[0] in ("*NAME_MAP", "*PORTS"):
                    section = words[0]
                elif words[0].startswith("*D_NET") or words[0] in ("*GROUND_NETS", "*POWER_NETS"):
                    break
                elif words[0].startswith("*") and not words[0][1:].isdigit():
                    section = None
                elif section == "*NAME_MAP" and len(words) > 1:
                    names[words[0]] = words[1]
                elif section == "*PORTS":
                    ports.add(names.get(words[0], words[0]).replace("\\", ""))
    except (OSError, UnicodeDecodeError) as error:
        problem(f"cannot read {path}: {error}")
        return None
    if named != design:
        problem(f"{path}: design '{named}', not {design}")
    if not ports:
        problem(f"{path}: no ports")
        return None
    return ports


# Layout: the text labels of the top cell
def read_gds(path, design):
    if not os.path.isfile(path):
        problem(f"missing {path}")
        return None
    try:
        import klayout.db as db
        layout = db.Layout()
        layout.read(path)
    except Exception as error:
        problem(f"cannot read {path}: {error}")
        return None
    top = layout.cell(design)
    if top is None:
        problem(f"{path}: no cell {design}")
        return None
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    if not labels:
        problem(f"{path}: no labels in {design}")
        return None
    return labels


# Constraints: clocks, port budgets, derates and loads, read by running the SDC over stand-in commands
# The sign-off tool's procedures for port budgets are replaced too, so budgets count from the clock edge. Only which
# ports have a budget, and against which clock, matters here.
SDC_STAND_INS = r"""
proc emit {args} { puts [join $args "\t"] }
proc patterns {objects} { set found {}; foreach object $objects { lappend found {*}$object }; return $found }
proc get_ports {args} { patterns [lsearch -all -inline -not -glob $args -*] }
proc get_clocks {args} { patterns [lsearch -all -inline -not -glob $args -*] }
proc all_inputs {args} { return @inputs }
proc all_outputs {args} { return @outputs }
proc all_clocks {} { return $::clock_names }
set ::clock_names {}
proc create_clock {args} {
    set name ""
    set objects {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        switch -- [lindex $args $i] {
            -name { set name [lindex $args [incr i]] }
            -period - -waveform - -comment { incr i }
            -add {}
            default { set objects [lindex $args $i] }
        }
    }
    if {$name eq ""} { set name [lindex $objects 0] }
    lappend ::clock_names $name
    foreach port $objects { emit clock $name $port }
}
proc set_timing_derate {args} {
    set sides {early late}
    set kinds {}
    foreach arg $args {
        switch -- $arg {
            -early { set sides early }
            -late { set sides late }
            -cell_delay { lappend kinds cell }
            -net_delay { lappend kinds net }
            default { if {[string is double -strict $arg]} { set factor $arg } }
        }
    }
    if {![llength $kinds]} { set kinds {cell net} }
    foreach side $sides { foreach kind $kinds { emit derate $side $kind $factor } }
}
proc set_load {args} {
    set positional [lsearch -all -inline -not -glob $args -*]
    foreach port [patterns [lindex $positional 1]] { emit load [lindex $positional 0] $port }
}
proc port_delay {direction arguments} {
    set clock ""
    set positional {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set arg [lindex $arguments $i]
        switch -- $arg {
            -clock { set clock [lindex $arguments [incr i]] }
            -reference_pin { incr i }
            default { if {![string match -* $arg] || [string is double -strict $arg]} { lappend positional $arg } }
        }
    }
    foreach port [patterns [lindex $positional 1]] { emit budget $direction $clock $port }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
proc at_mean_arrival {clock} { list -clock $clock }
proc mean_clock_arrival {args} { return 0.0 }
proc source {args} {}
proc unknown {args} { return "" }
"""


def read_sdc(path):
    lines = opened(path)
    if lines is None:
        return None
    script = SDC_STAND_INS + "set file [open {%s}]\nset text [read $file]\nclose $file\neval $text\n" % path
    environment = {key: value for key, value in os.environ.items() if key != "SDC_SCAN_FREE"}
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment,
                                timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        problem(f"cannot read {path}: {error}")
        return None
    if result.returncode != 0:
        problem(f"cannot read {path}: {result.stderr.strip().splitlines()[-1:]}")
        return None
    records = [line.split("\t") for line in result.stdout.splitlines()]
    constraints = {"clocks": {}, "budgets": [], "derates": {}, "loads": []}
    for record in records:
        if record[0] == "clock":
            constraints["clocks"].setdefault(record[1], []).append(record[2])
        elif record[0] == "budget":
            constraints["budgets"].append(record[1:])
        elif record[0] == "derate":
            constraints["derates"][(record[1], record[2])] = float(record[3])
        elif record[0] == "load":
            constraints["loads"].append((float(record[1]), record[2]))
    return constraints


def matching(pattern, ports):
    """Port bits that an SDC pattern names: by the bit's name or its bus's name, with * and ? as wildcards."""
    if pattern == "@inputs":
        return {port for port, direction in ports.items() if direction == "input"}
    if pattern == "@outputs":
        return {port for port, direction in ports.items() if direction == "output"}
    expression = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                    for char in pattern) + "$")
    return {port for port in ports if expression.match(port) or expression.match(port.split("[")[0])}


# Port timing of the extracted layout, one row per port, clock edge, check and data edge
def read_port_timing(path):
    lines = opened(path)
    if lines is None:
        return None
    rows = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            direction, port, clock, clock_edge, check, data_edge, time = words
            rows.append((direction, port, clock, clock_edge, check, data_edge, float(time)))
        except ValueError:
            problem(f"{path}:{number}: unreadable line '{line.strip()}'")
    return rows


def model_time(liberty, row, clock_port, loads, derates):
    """The time that a timer reads from the model for one row of the layout's port timing, or None without an arc.

    The model's checks already hold the derates. Its clock-to-output arcs are nominal, and a timer derates them as
    cell delays, so that is done here too. Every lookup is at zero input and clock slew, as in the constraints that
    the models and the port timing were made with."""
    direction, port, clock, clock_edge, check, data_edge, _ = row
    pin = liberty["pins"].get(port)
    if pin is None:
        return None
    edge = "rising" if clock_edge == "rise" else "falling"
    if direction == "input":
        arcs = [arc for arc in pin["arcs"] if arc["related"] == clock_port and arc["type"] == f"{check}_{edge}"]
        tables = [arc["tables"].get(f"{data_edge}_constraint") for arc in arcs]
        times = [table.at(related_pin_transition=0.0, constrained_pin_transition=0.0) for table in tables if table]
        return max(times) * liberty["time_scale"] if times else None
    arcs = [arc for arc in pin["arcs"] if arc["related"] == clock_port and arc["type"] == f"{edge}_edge"]
    if len(arcs) > 1:
        arcs = [arc for arc in arcs if arc["early"] == (check == "min")] or arcs
    tables = [arc["tables"].get(f"cell_{data_edge}") for arc in arcs]
    load = pin["load"][data_edge] + loads.get(port, 0.0) / liberty["load_scale"]
    times = [table.at(input_net_transition=0.0, total_output_net_capacitance=load) for table in tables if table]
    if not times:
        return None
    factor = derates.get(("late" if check == "max" else "early", "cell"), 1.0)
    return (max(times) if check == "max" else min(times)) * liberty["time_scale"] * factor


def compare_sets(label, reference, other, reference_label):
    if other is None:
        return
    missing, extra = sorted(reference - other), sorted(other - reference)
    if missing:
        problem(f"{label} lacks {len(missing)} of the {reference_label}'s pins, e.g. {', '.join(missing[:5])}")
    if extra:
        problem(f"{label} has {len(extra)} pins that the {reference_label} lacks, e.g. {', '.join(extra[:5])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--reports", required=True, help="folder of the port timing reports")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--tech-lef", required=True, help="technology LEF that the abstract goes with")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints of each mode, as handed off")
    parser.add_argument("--physical-cells", nargs="+", required=True,
                        help="fill, decap, tap and antenna cells, which only the physical netlist holds")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS, help="ns")
    args = parser.parse_args()
    views, design = args.views, args.design

    # Pins of every view
    netlist = read_netlist(f"{views}/{design}.v", design, args.physical_cells)
    physical = read_netlist(f"{views}/{design}_physical.v", design, args.physical_cells)
    lef = read_lef(f"{views}/{design}.lef", design)
    tech_layers = read_tech_layers(args.tech_lef)
    libraries = {corner: read_liberty(f"{views}/{design}_{corner}.lib", design) for corner in args.corners}
    parasitics = {corner: read_spef(f"{views}/{design}_{corner}.spef", design) for corner in args.corners}
    labels = read_gds(f"{views}/{design}.gds", design)

    signals, supplies, compared_pins = set(), set(), 0
    if netlist:
        ports = netlist[0]
        signals = set(ports)
        if netlist[1]:
            problem(f"{design}.v holds {netlist[1]} physical cells")
    if lef:
        lef_pins, lef_layers = lef
        supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
        if not supplies:
            problem(f"{design}.lef has no supply pins")
        if netlist:
            compare_sets("the LEF", signals, set(lef_pins) - supplies, "netlist")
            wrong = sorted(name for name in signals & set(lef_pins)
                           if (lef_pins[name]["direction"] or "").lower() != ports[name])
            if wrong:
                problem(f"the LEF's direction differs from the netlist's on {len(wrong)} pins, e.g. {wrong[:5]}")
        if tech_layers is not None and lef_layers - tech_layers:
            problem(f"{design}.lef uses layers that {args.tech_lef} lacks: {sorted(lef_layers - tech_layers)}")
    if physical and netlist:
        compare_sets("the physical netlist", signals, set(physical[0]) - supplies, "netlist")
        compare_sets("the physical netlist's supplies", supplies, set(physical[0]) - signals, "LEF")
        if not physical[1]:
            problem(f"{design}_physical.v holds no physical cells")
    for corner, liberty in libraries.items():
        if liberty and netlist:
            compare_sets(f"the {corner} Liberty", signals, set(liberty["pins"]), "netlist")
            wrong = sorted(name for name in signals & set(liberty["pins"]) if liberty["pins"][name]["direction"]
                           != ports[name])
            if wrong:
                problem(f"the {corner} Liberty's direction differs on {len(wrong)} pins, e.g. {wrong[:5]}")
            if supplies and liberty["supplies"] != supplies:
                problem(f"the {corner} Liberty's supplies {sorted(liberty['supplies'])} are not {sorted(supplies)}")
    for corner, ports_of_spef in parasitics.items():
        if netlist:
            compare_sets(f"the {corner} SPEF", signals, ports_of_spef, "netlist")
    if labels is not None and netlist:
        compare_sets("the GDS labels", signals | supplies, labels, "netlist and LEF")
    if netlist and lef:
        compared_pins = len(signals)

    # Constraints as handed off, and an arc in every model for every port with a budget in the first mode, under
    # whose constraints the models are made. A port budgeted in another mode alone is only named.
    budgets, other_budgets, loads, derates, clock_ports = {}, {}, {}, {}, {}
    for source in args.sdc:
        copy = f"{views}/{os.path.basename(source)}"
        handed, original = opened(copy), opened(source)
        if handed is not None and original is not None and handed != original:
            problem(f"{copy} differs from {source}")
        constraints = read_sdc(source)
        if constraints is None or not netlist:
            continue
        for name, sources in constraints["clocks"].items():
            clock_ports.setdefault(name, sources[0])
        for direction, clock, pattern in constraints["budgets"]:
            found = {port for port in matching(pattern, ports) if ports[port] == direction}
            if not found:
                problem(f"{source}: {pattern} names no {direction} port")
            for port in found:
                (budgets if source == args.sdc[0] else other_budgets).setdefault((port, clock), direction)
        # The models are made under the first mode's constraints, so its derates and loads apply to them.
        if source == args.sdc[0]:
            derates = constraints["derates"]
            for load, pattern in constraints["loads"]:
                for port in matching(pattern, ports):
                    loads[port] = load
    for corner, liberty in libraries.items():
        if not liberty or not budgets:
            continue
        lacking = []
        for (port, clock), direction in sorted(budgets.items()):
            clock_port = clock_ports.get(clock)
            arcs = [arc["type"] for arc in liberty["pins"].get(port, {"arcs": []})["arcs"]
                    if arc["related"] == clock_port]
            kinds = ("setup_", "hold_") if direction == "input" else ("rising_edge", "falling_edge")
            if direction == "input" and not all(any(arc.startswith(kind) for arc in arcs) for kind in kinds):
                lacking.append(f"{port} ({clock})")
            elif direction == "output" and not any(arc in kinds for arc in arcs):
                lacking.append(f"{port} ({clock})")
        if lacking:
            problem(f"the {corner} Liberty lacks the setup and hold or clock-to-output arcs of {len(lacking)} "
                    f"budgeted ports, e.g. {', '.join(lacking[:5])}")
    if netlist and not budgets:
        problem("no port has a budget in the constraints")
    other_ports = sorted({port for port, _ in other_budgets} - {port for port, _ in budgets})

    # Models against the extracted layout's port timing
    worst, compared = {}, 0
    for corner, liberty in libraries.items():
        rows = read_port_timing(f"{args.reports}/ports_{corner}.rpt")
        if rows is None or liberty is None:
            continue
        if not rows:
            problem(f"ports_{corner}.rpt: no port timing")
        worst[corner] = (0.0, "none")
        off = []
        for row in rows:
            try:
                time = model_time(liberty, row, clock_ports.get(row[2], row[2]), loads, derates)
            except (KeyError, IndexError, ZeroDivisionError) as error:
                problem(f"the {corner} Liberty's table for {' '.join(row[:6])} cannot be read: {error}")
                continue
            if time is None:
                problem(f"the {corner} Liberty has no arc for {' '.join(row[:6])}")
                continue
            compared += 1
            difference = time - row[6]
            if abs(difference) > abs(worst[corner][0]):
                worst[corner] = (difference, f"{row[1]} {row[4]} {row[5]}")
            if abs(difference) > args.tolerance:
                off.append(f"{row[1]} {row[4]} {row[5]}: model {time:.4f}, layout {row[6]:.4f}")
        if off:
            problem(f"the {corner} Liberty is off the layout by more than {args.tolerance:.3f} ns on {len(off)} "
                    f"port times, e.g. {'; '.join(off[:3])}")
    if not compared:
        problem("no port time compared")

    worst_figures = ", ".join(f"{corner} {difference * 1000:+.1f} ps ({where})"
                              for corner, (difference, where) in worst.items())
    figures = (f"{compared_pins} pins in LEF, 2 netlists, {len(libraries)} Liberty, {len(parasitics)} SPEF and GDS; "
               f"{len({port for port, _ in budgets})} budgeted ports with arcs; {compared} port times, "
               f"worst model less layout {worst_figures}, tolerance {args.tolerance * 1000:.0f} ps")
    if other_ports:
        figures += (f"; {len(other_ports)} ports budgeted in other modes alone, without arcs in the models: "
                    f"{', '.join(other_ports[:5])}")
    if problems:
        for message in problems[:SHOWN]:
            print(f"check_views: {message}")
        if len(problems) > SHOWN:
            print(f"check_views: {len(problems) - SHOWN} more problems")
        print(f"check_views: FAIL {len(problems)} problems; {figures}")
        return 1
    print(f"check_views: PASS {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
