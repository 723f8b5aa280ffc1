#!/usr/bin/env python3
"""Blockages on the free routing tracks beside the clock wires of a routed DEF.

The ECO routes again every net that the replacement and the repair touch. Its router packs those nets onto the
tracks beside the clock wires, which the frozen layout had left free, and the added coupling slows the clock
branches unequally. The blockages written here keep these tracks free while the ECO routes, and go again before
the database is written. Only stretches that no shape occupies now are blocked, at the layer's spacing from every
shape, so no wire in place comes closer to a blockage than the rules allow.
"""

import argparse
import bisect
import collections
import math
import re
import sys


def fail(message):
    print(f"clock_keepout: FAIL {message}")
    sys.exit(1)


def read_lef(path):
    """Routing layers (direction, width, spacing, pitch) and the metal rectangles of each fixed via, in um."""
    layers = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = {"name": words[1]}
            continue
        if words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = collections.defaultdict(list)
            continue
        if words[0] == "END":
            if via is not None and len(words) > 1 and words[1] == via:
                via = None
                via_layer = None
            elif layer is not None and len(words) > 1 and words[1] == layer["name"]:
                if layer.get("type") == "ROUTING":
                    layers[layer["name"]] = layer
                layer = None
            continue
        if via is not None:
            if words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT" and via_layer is not None:
                vias[via][via_layer].append(tuple(float(value) for value in words[1:5]))
            continue
        if layer is None:
            continue
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "DIRECTION":
            layer["direction"] = words[1]
        elif words[0] == "WIDTH" and len(words) == 2:
            layer["width"] = float(words[1])
        elif words[0] == "PITCH":
            layer["pitch"] = float(words[1])
        elif words[0] == "SPACING" and len(words) == 2:
            layer.setdefault("spacing", []).append((0.0, float(words[1])))
        elif words[0] == "WIDTH" and len(words) > 2 and "width" in layer:
            # a row of the spacing table: the widest spacing at any parallel run
            layer.setdefault("spacing", []).append((float(words[1]), max(float(value) for value in words[2:])))
    if not layers:
        fail(f"no routing layer in {path}")
    return layers, vias


def generated_via(words, scale):
    """Metal rectangles of a via that the DEF's VIAS section builds from a via rule."""
    fields = {}
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words):
            fields[words[index + 1]] = words[index + 2:]
    if "CUTSIZE" not in fields:
        return None
    cut_x, cut_y = (float(value) / scale for value in fields["CUTSIZE"][:2])
    spacing_x, spacing_y = (float(value) / scale for value in fields["CUTSPACING"][:2])
    bottom_x, bottom_y, top_x, top_y = (float(value) / scale for value in fields["ENCLOSURE"][:4])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"])[:2])
    bottom, _, top = fields["LAYERS"][:3]
    half_x = (columns * cut_x + (columns - 1) * spacing_x) / 2
    half_y = (rows * cut_y + (rows - 1) * spacing_y) / 2
    rects = collections.defaultdict(list)
    rects[bottom].append((-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y))
    rects[top].append((-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y))
    return rects


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read_def(path, layers, vias):
    """Shapes per layer as (net, is_clock, x1, y1, x2, y2) in um, from the regular and special nets."""
    shapes = collections.defaultdict(list)
    rules = {}
    wide = {}
    scale = None
    section = None
    statement = []
    counts = {"nets": 0, "clock nets": 0}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    def add_wire(net, clock, layer, width, start, end):
        if layer not in layers:
            return
        half = width / 2
        x1, x2 = sorted((start[0], end[0]))
        y1, y2 = sorted((start[1], end[1]))
        shapes[layer].append((net, clock, x1 - half, y1 - half, x2 + half, y2 + half))

    def add_via(net, clock, name, point):
        for layer, rects in vias.get(name, {}).items():
            if layer in layers:
                for x1, y1, x2, y2 in rects:
                    shapes[layer].append((net, clock, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))

    def route(net, clock, text, special):
        start = re.search(r"\+ (?:ROUTED|FIXED|COVER)\s", text)
        if start is None:
            return
        for part in re.split(r"\s(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s", " " + text[start.start():])[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            width = layers[layer]["width"] if layer in layers else 0.0
            if special and len(words) > 1 and re.fullmatch(r"\d+", words[1]):
                width = float(words[1]) / scale
            last = None
            for match in re.finditer(r"\([^()]*\)|[A-Za-z_][\w\[\].]*", part):
                token = match.group(0)
                if token.startswith("("):
                    values = token.strip("()").split()
                    if len(values) == 4:
                        if last is not None and layer in layers:
                            x1, y1, x2, y2 = (float(value) / scale for value in values)
                            shapes[layer].append((net, clock, last[0] + x1, last[1] + y1, last[0] + x2,
                                                  last[1] + y2))
                        continue
                    x = last[0] if values[0] == "*" else float(values[0]) / scale
                    y = last[1] if values[1] == "*" else float(values[1]) / scale
                    if last is not None and (x, y) != last:
                        add_wire(net, clock, layer, width, last, (x, y))
                    last = (x, y)
                elif token in vias and last is not None:
                    add_via(net, clock, token, last)

    for line in handle:
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            elif stripped.startswith("VIAS "):
                section = "VIAS"
            elif stripped.startswith("NONDEFAULTRULES "):
                section = "NONDEFAULTRULES"
            elif stripped.startswith("SPECIALNETS "):
                section = "SPECIALNETS"
            elif stripped.startswith("NETS "):
                section = "NETS"
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if scale is None:
            fail(f"{path} has no UNITS line before its nets")
        words = text.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if section == "VIAS":
            rects = generated_via(words, scale)
            if rects is not None:
                vias[words[1]] = rects
        elif section == "NONDEFAULTRULES":
            rules[words[1]] = {match.group(1): float(match.group(2)) / scale
                               for match in re.finditer(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", text)}
        else:
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
            if rule is not None and rule.group(1) not in rules:
                fail(f"net {words[1]} names the undefined rule {rule.group(1)}")
            # Nets with a wider spacing rule keep their neighbours away already, so they get no blockages.
            clock = section == "NETS" and "+ USE CLOCK" in text and rule is None
            counts["nets"] += 1
            counts["clock nets"] += clock
            route(words[1], clock, text, section == "SPECIALNETS")
            if rule is not None:
                for layer, spacing in rules[rule.group(1)].items():
                    wide[words[1], layer] = spacing
    if counts["nets"] == 0:
        fail(f"no nets in {path}")
    if counts["clock nets"] == 0:
        fail(f"no clock nets in {path}")
    return shapes, counts, scale, wide


def subtract(span, occupied):
    """Parts of the interval span that no interval of occupied covers."""
    low, high = span
    free = []
    for start, end in sorted(occupied):
        if end <= low:
            continue
        if start >= high:
            break
        if start > low:
            free.append((low, start))
        low = max(low, end)
        if low >= high:
            break
    if low < high:
        free.append((low, high))
    return free


def keepouts(layer, rules, shapes, least, wide):
    """Blockage rectangles on the tracks beside the clock wires of one layer."""
    horizontal = rules["direction"] == "HORIZONTAL"
    pitch = rules["pitch"]
    width = rules["width"]
    table = sorted(rules["spacing"])

    def spacing_of(size):
        return max([value for least_width, value in table if least_width <= size] or [table[0][1]])

    # Shapes by track line, across the preferred direction
    # A shape takes a track where it comes within the spacing of a wire on that track.
    by_track = collections.defaultdict(list)
    for net, clock, x1, y1, x2, y2 in shapes:
        across = (y1, y2) if horizontal else (x1, x2)
        along = (x1, x2) if horizontal else (y1, y2)
        spacing = max(spacing_of(min(x2 - x1, y2 - y1)), wide.get((net, layer), 0.0))
        reach = spacing + width / 2
        for index in range(math.ceil((across[0] - reach) / pitch), math.floor((across[1] + reach) / pitch) + 1):
            by_track[index].append((along[0] - spacing, along[1] + spacing))
    tracks = {}
    for index, spans in by_track.items():
        spans.sort()
        tracks[index] = ([start for start, end in spans], spans, max(end - start for start, end in spans))

    blocks = []
    for net, clock, x1, y1, x2, y2 in shapes:
        if not clock:
            continue
        across = (y1, y2) if horizontal else (x1, x2)
        along = (x1, x2) if horizontal else (y1, y2)
        if along[1] - along[0] < across[1] - across[0]:
            continue
        centre = (across[0] + across[1]) / 2
        for side in (-1, 1):
            index = round(centre / pitch) + side
            track = index * pitch
            occupied = []
            if index in tracks:
                starts, spans, longest = tracks[index]
                first = bisect.bisect_left(starts, along[0] - longest)
                last = bisect.bisect_right(starts, along[1])
                occupied = spans[first:last]
            for start, end in subtract(along, occupied):
                if end - start < least:
                    continue
                if horizontal:
                    blocks.append((start, track - width / 2, end, track + width / 2))
                else:
                    blocks.append((track - width / 2, start, track + width / 2, end))
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--least", type=float, default=1.0, help="shortest blockage in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers, vias = read_lef(args.lef)
    for name in args.layers:
        if name not in layers:
            fail(f"{name} is no routing layer of {args.lef}")
        for key in ("direction", "width", "spacing", "pitch"):
            if key not in layers[name]:
                fail(f"{name} has no {key} in {args.lef}")
    shapes, counts, scale, wide = read_def(args.def_file, layers, vias)

    total = 0
    with open(args.out, "w") as out:
        out.write("# Written by scripts/clock_keepout.py\n")
        out.write("set ::clock_keepouts {}\n")
        for name in args.layers:
            blocks = keepouts(name, layers[name], shapes[name], args.least, wide)
            length = sum(max(x2 - x1, y2 - y1) for x1, y1, x2, y2 in blocks)
            total += len(blocks)
            print(f"clock_keepout: {name}: {len(blocks)} blockages, {length:.0f} um beside clock wires")
            out.write(f"set layer [[ord::get_db_tech] findLayer {name}]\n")
            for x1, y1, x2, y2 in blocks:
                out.write("lappend ::clock_keepouts [odb::dbObstruction_create [ord::get_db_block] $layer "
                          + " ".join(str(round(value * scale)) for value in (x1, y1, x2, y2)) + "]\n")
    print(f"clock_keepout: PASS {total} blockages from {counts['clock nets']} clock nets without a spacing rule,"
          f" of {counts['nets']} nets")


if __name__ == "__main__":
    main()
