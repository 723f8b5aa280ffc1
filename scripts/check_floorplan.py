#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets of Rasbora-LOC."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

# Interfaces: port name pattern, die edge, pin layer
PIN_RULES = [
    (r"(rx_|ref_|chirp_)", "west", "Metal3"),
    (r"out_", "east", "Metal3"),
    (r"bus_in_", "north", "Metal4"),
    (r"bus_out_", "south", "Metal4"),
    (r"(ring_|scan_|clk$|rst_n$)", "north", "Metal4"),
]

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(("ok    " if passed else "FAIL  ") + message)
        if not passed:
            self.failures += 1


def read_settings(config):
    names = ["core_utilization", "core_aspect", "macro_halo", "min_signal_layer", "max_signal_layer",
             "scan_chains", "sram_master", "cell_lef", "sram_lef", "lockup_latch", "scan_flop_map"]
    script = "source %s\n" % config + "".join('puts "%s=[join [set ::%s]]"\n' % (name, name) for name in names)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        key, _, value = line.partition("=")
        settings[key] = value.strip()
    return settings


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "layers": set()}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11])
                design["rows"].append((x, y, x + count_x * step_x, y, count_y))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                statement = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                if words[0] == "-" and statement:
                    parse_statement(design, section, statement)
                    statement = ""
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
            for layer in re.findall(r"\b(Metal[1-5]|TopMetal[12])\b", line):
                if section in ("PINS", "NETS", "SPECIALNETS"):
                    design["layers"].add((section, layer))
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if not words or words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
        design["components"][name] = (words[2], place)
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement
        design["pins"][name] = {
            "net": re.search(r"\+ NET (\S+)", statement).group(1),
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
            "special": special,
        }
    elif section == "NETS":
        body = statement.split(" + ")[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body)


def unescape(name):
    return name.replace("\\", "")


def channel_of(name, channels_per_lane):
    indices = [int(value) for value in re.findall(r"\[(\d+)\]", unescape(name).split("u_profile_stage")[0])]
    if len(indices) == 1:
        return indices[0]
    return channels_per_lane * indices[0] + indices[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--config", default="flow/config.tcl", help="flow settings")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    sizes = read_sizes([settings["cell_lef"]] + settings["sram_lef"].split())
    design = read_def(arguments.def_file)
    report = Report()
    dbu = design["dbu"]
    components = design["components"]

    # Outline
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    row_height = sizes["sg13g2_inv_1"][1] * dbu
    core_y1 = max(row[1] + row[4] * row_height for row in design["rows"])
    core_width = (core_x1 - core_x0) / dbu
    core_height = (core_y1 - core_y0) / dbu
    aspect = float(settings["core_aspect"])
    report.check(abs(core_width / core_height - aspect) < 0.01,
                 "core %.1f x %.1f um, aspect %.3f (target %.2f)" % (core_width, core_height,
                                                                      core_width / core_height, aspect))

    # Utilisation
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, place) in components.items():
        width, height = sizes[master]
        if master == settings["sram_master"]:
            macro_area += width * height
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    target = float(settings["core_utilization"])
    utilisation = (cell_area + macro_area) / (core_width * core_height)
    report.check(target - 0.01 <= utilisation <= target + 0.08,
                 "utilisation %.1f %% (floorplan target %.0f %%, placement may add up to 8 points)"
                 % (100 * utilisation, 100 * target))

    # SRAMs: two columns of three back-to-back pairs, pins facing the bands
    srams = [(name, place) for name, (master, place) in components.items() if master == settings["sram_master"]]
    report.check(len(srams) == 12, "%d SRAMs (12 expected)" % len(srams))
    lanes = len({re.search(r"g_lane\[(\d+)\]", unescape(name)).group(1)
                 for name in components if re.search(r"g_lane\[(\d+)\]\.u_canceller_lane", unescape(name))})
    channels_per_lane = 12 // lanes if lanes else 1
    columns = sorted({place[0] for _, place in srams})
    report.check(len(columns) == 2, "SRAM columns at x = %s um" % ", ".join("%.1f" % (x / dbu) for x in columns))
    for column_index, column_x in enumerate(columns):
        stack = sorted([(place[1], name, place[2]) for name, place in srams if place[0] == column_x], reverse=True)
        orientations = [orientation for _, _, orientation in stack]
        expected = ["FS", "N"] * 3
        report.check(orientations == expected, "column %d orientations north to south %s (expected %s)"
                     % (column_index, " ".join(orientations), " ".join(expected)))
        for row, (_, name, _) in enumerate(stack):
            channel = channel_of(name, channels_per_lane)
            report.check(channel == 2 * row + column_index,
                         "channel %d SRAM in column %d, row %d" % (channel, column_index, row))

    # Keep-outs around the SRAMs
    halo = float(settings["macro_halo"]) * dbu
    sram_width, sram_height = sizes[settings["sram_master"]]
    boxes = [(place[0] - halo, place[1] - halo, place[0] + sram_width * dbu + halo, place[1] + sram_height * dbu + halo)
             for _, place in srams]
    intruders = []
    for name, (master, place) in components.items():
        if master == settings["sram_master"] or place is None:
            continue
        width, height = sizes[master]
        x0, y0 = place[0], place[1]
        x1, y1 = x0 + width * dbu, y0 + height * dbu
        for bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                intruders.append(name)
                break
    report.check(not intruders, "no cell within %.0f um of an SRAM (%d found%s)"
                 % (halo / dbu, len(intruders), ", such as " + intruders[0] if intruders else ""))

    # Bus corridor free of SRAMs
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    bus_x = [pin["place"][0] for name, pin in design["pins"].items() if name.startswith(("bus_in_", "bus_out_"))]
    if bus_x:
        corridor = (min(bus_x), max(bus_x))
        blocked = [name for name, place in srams
                   if place[0] < corridor[1] and place[0] + sram_width * dbu > corridor[0]]
        report.check(not blocked and (corridor[1] - corridor[0]) / dbu >= 250,
                     "bus corridor %.0f to %.0f um, no SRAM in it" % (corridor[0] / dbu, corridor[1] / dbu))

    # Pins by edge and layer
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        rule = next((rule for rule in PIN_RULES if re.match(rule[0], name)), None)
        if rule is None or pin["place"] is None:
            misplaced.append("%s has no rule or place" % name)
            continue
        x, y = pin["place"]
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        edge = min(distances, key=distances.get)
        if edge != rule[1] or pin["layer"] != rule[2]:
            misplaced.append("%s on the %s edge on %s" % (name, edge, pin["layer"]))
    report.check(not misplaced, "%d signal pins on their edge and layer%s"
                 % (len(design["pins"]) - len(misplaced), "; " + "; ".join(misplaced[:5]) if misplaced else ""))

    # Channel order along the west and east edges, channel 0 at the north
    for prefix, edge in (("rx_data", "west"), ("out_data", "east")):
        means = []
        for channel in range(12):
            ys = [design["pins"]["%s[%d]" % (prefix, 32 * channel + bit)]["place"][1] for bit in range(32)
                  if "%s[%d]" % (prefix, 32 * channel + bit) in design["pins"]]
            means.append(sum(ys) / len(ys) if ys else 0)
        report.check(all(a > b for a, b in zip(means, means[1:])),
                     "%s pins ordered by channel from north to south on the %s edge" % (prefix, edge))

    # Layers
    lowest = LAYER_ORDER.index(settings["min_signal_layer"])
    highest = LAYER_ORDER.index(settings["max_signal_layer"])
    report.check(lowest >= 0 and settings["max_signal_layer"] == "Metal5",
                 "signal layers %s to %s" % (settings["min_signal_layer"], settings["max_signal_layer"]))
    signal_layers = {pin["layer"] for pin in design["pins"].values() if not pin["special"]}
    signal_layers |= {layer for section, layer in design["layers"] if section == "NETS"}
    supply_pins = {pin["layer"] for pin in design["pins"].values() if pin["special"]}
    high_signals = sorted(layer for layer in signal_layers if LAYER_ORDER.index(layer) > highest)
    report.check(not high_signals, "no signal pin or wire above %s%s"
                 % (settings["max_signal_layer"], " (found " + ", ".join(high_signals) + ")" if high_signals else ""))
    report.check(not any(layer == "TopMetal2" for _, layer in design["layers"]), "no shape on TopMetal2")
    report.check(supply_pins == {"TopMetal1"}, "supply pins on %s" % ", ".join(sorted(supply_pins)))

    check_scan(design, settings, report)

    print("floorplan check: %s" % ("PASS" if report.failures == 0 else "%d FAILED" % report.failures))
    return 1 if report.failures else 0


def check_scan(design, settings, report):
    components = design["components"]
    scan_masters = set(settings["scan_flop_map"].split()[1::2])
    latch = settings["lockup_latch"]

    # Connectivity
    net_of = {}
    loads = defaultdict(list)
    driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if pin.startswith(("scan_out", "out_", "bus_out_", "ring_out_")):
                    loads[net].append((inst, pin))
                else:
                    driver[net] = (inst, pin)
            elif pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master(inst):
        return components[inst][0]

    def passes_through(inst):
        name = master(inst)
        return "_buf_" in name or "_inv_" in name

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        gate = None
        inverted = False
        while net is not None:
            source, pin = driver.get(net, (None, None))
            if source is None:
                return None, gate, inverted
            if source == "PIN":
                return pin, gate or pin, inverted
            name = master(source)
            if "gcp" in name:
                gate = gate or source
                net = net_of.get((source, "CLK"))
            elif "_inv_" in name:
                inverted = not inverted
                net = net_of.get((source, "A"))
            elif "_buf_" in name:
                net = net_of.get((source, "A"))
            else:
                return None, gate, inverted
        return None, gate, inverted

    def scan_loads(net):
        """Scan data inputs and scan outputs behind a net, through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SCD" or (pin == "D" and master(inst) == latch):
                    found.append((inst, pin))
                elif pin == "A" and passes_through(inst):
                    output = net_of.get((inst, "Y")) or net_of.get((inst, "X"))
                    if output:
                        pending.append(output)
        return found

    scan_flops = {name for name, (cell, _) in components.items() if cell in scan_masters}
    roots = {inst: clock_of(inst)[0] for inst in scan_flops}
    enable_ok = 0
    for inst in scan_flops:
        net = net_of.get((inst, "SCE"))
        while net is not None and driver.get(net, (None, None))[0] not in (None, "PIN"):
            source = driver[net][0]
            net = net_of.get((source, "A")) if passes_through(source) else None
        if net is not None and driver.get(net) == ("PIN", "scan_en"):
            enable_ok += 1
    report.check(enable_ok == len(scan_flops), "scan_en reaches the SE pin of %d of %d scan flops"
                 % (enable_ok, len(scan_flops)))

    chains = int(settings["scan_chains"])
    covered = set()
    for chain in range(chains):
        expected_clock = "ring_clk" if chain == chains - 1 else "clk"
        start = "scan_in[%d]" % chain
        net = design["pins"].get(start, {}).get("net")
        members = []
        end = None
        problem = ""
        while net is not None:
            found = scan_loads(net)
            if len(found) != 1:
                problem = "%d scan loads after %s" % (len(found), members[-1] if members else start)
                break
            inst, pin = found[0]
            if inst == "PIN":
                end = pin
                break
            if inst in covered or inst in members:
                problem = "loop at %s" % inst
                break
            members.append(inst)
            net = net_of.get((inst, "Q"))
        flops = [inst for inst in members if inst in scan_flops]
        clocks = {roots[inst] for inst in flops}
        covered.update(members)
        report.check(not problem and end == "scan_out[%d]" % chain and clocks == {expected_clock},
                     "chain %d: %d flops and %d lockup latches from %s to %s on %s%s"
                     % (chain, len(flops), len(members) - len(flops), start, end,
                        ", ".join(sorted(str(clock) for clock in clocks)), "; " + problem if problem else ""))
        if flops:
            last = flops[-1]
            data = net_of.get((last, "D"))
            source = driver.get(data, (None, None))[0]
            crossing = source not in (None, "PIN") and source in roots and roots[source] != roots[last]
            report.check(not crossing, "chain %d does not end on a synchronizer's first stage" % chain)
    missing = len(scan_flops - covered)
    report.check(missing == 0, "every scan flop is on a chain (%d left out)" % missing)


if __name__ == "__main__":
    sys.exit(main())
