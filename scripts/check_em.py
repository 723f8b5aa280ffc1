#!/usr/bin/env python3
"""DC electromigration of the supply nets, from the sign-off tool's current per grid segment.

A wire segment is judged by its current over the width of the shape that holds it, a via by its current over its
number of cuts, both against the technology LEF's DCCURRENTDENSITY AVERAGE. The supply shapes come from the final DEF,
read by the router's database in a second run of this script under openroad. Segments that run into a standard cell's
own pin shapes lie on no supply shape, and are judged at the layer's minimum width or as a single cut.
"""

import argparse
import csv
import math
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
TILE = 10.0
SLACK = 0.002


def fail(message):
    sys.exit(f"check_em: FAIL {message}")


# Supply shapes, written from inside openroad
def dump_geometry(args):
    from openroad import Design, Tech

    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron()

    def corners(rect, dx=0, dy=0):
        return " ".join(f"{value / scale:.4f}" for value in (rect.xMin() + dx, rect.yMin() + dy,
                                                            rect.xMax() + dx, rect.yMax() + dy))

    with open(args.dump_geometry, "w") as out:
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            name = net.getName()
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        out.write(f"wire {name} {box.getTechLayer().getName()} {corners(box)}\n")
                        continue
                    via = box.getBlockVia() or box.getTechVia()
                    x, y = box.getViaXY()
                    cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
                    metals = sorted((shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "ROUTING"),
                                    key=lambda shape: shape.getTechLayer().getRoutingLevel())
                    pads = " ".join(f"{shape.getTechLayer().getName()} {corners(shape, x, y)}"
                                    for shape in (metals[0], metals[-1]))
                    out.write(f"via {name} {cuts[0].getTechLayer().getName()} {len(cuts)} {pads}\n")
            for iterm in net.getITerms():
                instance = iterm.getInst()
                if not instance.getMaster().isBlock():
                    continue
                for pin in iterm.getMTerm().getMPins():
                    for shape in pin.getGeometry():
                        if shape.getTechLayer() is None or shape.getTechLayer().getType() != "ROUTING":
                            continue
                        # The bindings' getBox() and apply() reject pin shapes here, so the box's corners are placed
                        # by hand.
                        box = placed(instance, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                        out.write(f"wire {name} {shape.getTechLayer().getName()} "
                                  f"{' '.join(f'{value / scale:.4f}' for value in box)}\n")


def placed(instance, box):
    """A master's box in the block's coordinates, for the orientations that LEF and DEF allow."""
    master = instance.getMaster()
    width, height = master.getWidth(), master.getHeight()
    x, y = instance.getLocation()
    orient = instance.getOrient()
    maps = {
        "R0": lambda px, py: (px, py),
        "MX": lambda px, py: (px, height - py),
        "MY": lambda px, py: (width - px, py),
        "R180": lambda px, py: (width - px, height - py),
        "R90": lambda px, py: (height - py, px),
        "R270": lambda px, py: (py, width - px),
        "MXR90": lambda px, py: (py, px),
        "MYR90": lambda px, py: (height - py, width - px),
    }
    if orient not in maps:
        fail(f"instance {instance.getName()} has an unknown orientation {orient}")
    points = [maps[orient](px, py) for px in (box[0], box[2]) for py in (box[1], box[3])]
    xs, ys = [px for px, _ in points], [py for _, py in points]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


def read_layers(path):
    limits, kinds, widths, layer = {}, {}, {}, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["TYPE"] and layer and layer not in kinds:
            kinds[layer] = words[1]
        elif words[:1] == ["WIDTH"] and len(words) == 3 and layer:
            widths[layer] = float(words[1])
        elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
            limits[layer] = float(words[2])
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    return limits, kinds, widths


class Shapes:
    """Rectangles of one net and layer, bucketed on a coarse grid."""

    def __init__(self):
        self.tiles = defaultdict(list)

    def add(self, item, rect):
        for i in range(int(rect[0] // TILE), int(rect[2] // TILE) + 1):
            for j in range(int(rect[1] // TILE), int(rect[3] // TILE) + 1):
                self.tiles[i, j].append((rect, item))

    def holding(self, *points):
        x, y = points[0]
        return [(rect, item) for rect, item in self.tiles.get((int(x // TILE), int(y // TILE)), [])
                if all(rect[0] - SLACK <= px <= rect[2] + SLACK and rect[1] - SLACK <= py <= rect[3] + SLACK
                       for px, py in points)]


def read_geometry(path):
    wires, vias = defaultdict(Shapes), defaultdict(Shapes)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "wire":
                wires[words[1], words[2]].add(None, tuple(map(float, words[3:7])))
            elif words[0] == "via":
                net, cut, cuts = words[1], words[2], int(words[3])
                lower, upper = (words[4], tuple(map(float, words[5:9]))), (words[9], tuple(map(float, words[10:14])))
                via = {"cut": cut, "cuts": cuts, "lower": lower, "upper": upper, "current": 0.0, "at": None}
                vias[net, lower[0], upper[0]].add(via, lower[1])
                vias[net, lower[0], upper[0]].add(via, upper[1])
                for layer, rect in (lower, upper):
                    wires[net, layer].add(None, rect)
            else:
                raise ValueError(words[0])
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unreadable line '{line}'")
    return wires, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="*", help="NET.current.csv files; the net is the file name")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEFs for the DEF")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--geometry", help="supply shapes, written here from the DEF or read when there is no DEF")
    parser.add_argument("--dump-geometry", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump_geometry:
        args.lef = [args.tech_lef, *args.lef]
        dump_geometry(args)
        return

    for path in [args.tech_lef, *args.lef, *args.tables] + ([args.def_file] if args.def_file else []):
        if not Path(path).is_file():
            fail(f"missing {path}")
    if not args.tables:
        fail("no current table given")
    if not args.geometry:
        fail("give --geometry")
    if args.def_file:
        command = ["openroad", "-python", "-exit", __file__, "--dump-geometry", args.geometry,
                   "--tech-lef", args.tech_lef, "--def", args.def_file, "--lef", *args.lef]
        run = subprocess.run(command, capture_output=True, text=True)
        if run.returncode != 0 or not Path(args.geometry).is_file():
            fail(f"reading {args.def_file} failed: {run.stdout[-400:]}{run.stderr[-400:]}")
    limits, kinds, widths = read_layers(args.tech_lef)
    wires, vias = read_geometry(args.geometry)

    # Wires
    worst = {}
    over = []
    loose = []
    segments = 0
    for table in args.tables:
        net = Path(table).name.split(".")[0]
        with open(table, newline="") as stream:
            rows = csv.reader(stream)
            if next(rows, None) != HEADER:
                fail(f"{table}: header is not {','.join(HEADER)}")
            count = 0
            for number, row in enumerate(rows, 2):
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row
                    start, end, current = (float(x0), float(y0)), (float(x1), float(y1)), abs(float(amperes))
                    if not all(map(math.isfinite, (*start, *end, current))):
                        raise ValueError
                except ValueError:
                    fail(f"{table}:{number}: unreadable line {row}")
                count += 1
                for layer in (layer0, layer1):
                    if layer not in limits:
                        fail(f"{table}:{number}: the LEF gives {layer} no DCCURRENTDENSITY")
                if layer0 == layer1:
                    found = wires[net, layer0].holding(start, end)
                    if not found:
                        loose.append(current)
                        judge(worst, over, layer0, 1e3 * current / widths[layer0], limits[layer0],
                              f"{net} {layer0} {start}-{end} in a cell pin, {1e3 * current:.3f} mA")
                        continue
                    horizontal = abs(start[1] - end[1]) < SLACK
                    vertical = abs(start[0] - end[0]) < SLACK
                    spans = [rect[3] - rect[1] if horizontal and not vertical else
                              rect[2] - rect[0] if vertical and not horizontal else
                              min(rect[2] - rect[0], rect[3] - rect[1]) for rect, _ in found]
                    width = max(spans)
                    density = 1e3 * current / width
                    judge(worst, over, layer0, density, limits[layer0], f"{net} {layer0} {start}-{end}, "
                          f"{1e3 * current:.3f} mA over {width:.3f} um")
                    continue
                lower, upper = (layer0, start), (layer1, end)
                key = (net, layer0, layer1)
                if key not in vias:
                    lower, upper, key = upper, lower, (net, layer1, layer0)
                found = [via for _, via in vias[key].holding(lower[1]) + vias[key].holding(upper[1])
                         if inside(via["lower"][1], lower[1]) or inside(via["upper"][1], upper[1])]
                if not found:
                    loose.append(current)
                    order = list(kinds)
                    low, high = sorted([order.index(layer0), order.index(layer1)])
                    cut = next(layer for layer in order[low:high] if kinds[layer] == "CUT")
                    judge(worst, over, cut, 1e3 * current, limits[cut],
                          f"{net} {cut} {start}-{end} on no supply via, {1e3 * current:.3f} mA in one cut")
                    continue
                middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
                via = min(found, key=lambda item: math.dist(middle, centre(item["upper"][1])))
                via["current"] += current
                via["at"] = f"{net} {via['cut']} at {centre(via['upper'][1])}"
            if count == 0:
                fail(f"{table}: no segments")
            segments += count

    # Vias
    # A via may carry several segments of the solver's grid, so its current is summed before it is divided among
    # its cuts.
    for shapes in vias.values():
        for via in {id(item): item for items in shapes.tiles.values() for _, item in items}.values():
            if via["at"]:
                density = 1e3 * via["current"] / via["cuts"]
                judge(worst, over, via["cut"], density, limits[via["cut"]],
                      f"{via['at']}, {1e3 * via['current']:.3f} mA over {via['cuts']} cuts")

    # Segments off the supply shapes
    # Cells' own pins carry one cell's current. Many more such segments mean that the DEF is not the analysed layout.
    print(f"check_em: {len(loose)} of {segments} segments lie on no supply shape, largest "
          f"{1e3 * max(loose, default=0):.4f} mA")
    if len(loose) > segments / 2:
        fail("most segments lie on no supply shape of the DEF")

    print(f"check_em: {'layer':<10} {'worst':>10} {'limit':>8}  unit")
    for layer, density in sorted(worst.items()):
        unit = "mA/cut" if kinds.get(layer) == "CUT" else "mA/um"
        print(f"check_em: {layer:<10} {density:>10.4f} {limits[layer]:>8g}  {unit}")
    for text in over[:20]:
        print(f"check_em: over the limit: {text}")
    if over:
        fail(f"{len(over)} supply segments over their DC current limit")
    print(f"check_em: PASS {len(args.tables)} supply nets")


def inside(rect, point):
    return rect[0] - SLACK <= point[0] <= rect[2] + SLACK and rect[1] - SLACK <= point[1] <= rect[3] + SLACK


def centre(rect):
    return (round((rect[0] + rect[2]) / 2, 4), round((rect[1] + rect[3]) / 2, 4))


def judge(worst, over, layer, density, limit, text):
    worst[layer] = max(worst.get(layer, 0.0), density)
    if density > limit:
        over.append(f"{text} = {density:.3f}, limit {limit:g}")


if __name__ == "__main__":
    main()
