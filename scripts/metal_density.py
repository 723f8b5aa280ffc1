#!/usr/bin/env python3
"""Layer density of the block's layout, over the whole block and per window of the kit's density deck."""

import argparse
import hashlib
import json
import os
import sys
import time

import klayout.db as db

# Layers as the kit's density deck counts them
# Each is the drawing datatype plus the listed additions, less the slit datatype (24), with the kit's rule names
# for global minimum and maximum and window minimum and maximum. TopMetal2 belongs to the chip, so the block may
# leave it empty.
LAYERS = [
    ("Activ", 1, (22, 20), True, ("AFil_g", "AFil_g1", "AFil_g2", "AFil_g3")),
    ("GatPoly", 5, (22,), True, ("GFil_g", None, None, None)),
    ("Metal1", 8, (22,), True, ("M1_j", "M1_k", "MFil_h", "MFil_k")),
    ("Metal2", 10, (22,), True, ("Mn_j", "Mn_k", "MFil_h", "MFil_k")),
    ("Metal3", 30, (22,), True, ("Mn_j", "Mn_k", "MFil_h", "MFil_k")),
    ("Metal4", 50, (22,), True, ("Mn_j", "Mn_k", "MFil_h", "MFil_k")),
    ("Metal5", 67, (22,), True, ("Mn_j", "Mn_k", "MFil_h", "MFil_k")),
    ("TopMetal1", 126, (22,), True, ("TM1_c", "TM1_d", None, None)),
    ("TopMetal2", 134, (22,), False, ("TM2_c", "TM2_d", None, None)),
]
FILLER = 22
NOFILL = 23
SLIT = 24
NO_METAL_FILLER = (160, 0)
PR_BOUNDARY = (189, 0)
TILE_UM = 200.0


def fail(message):
    print(f"metal_density: FAIL {message}")
    sys.exit(1)


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def kit_rules(kit):
    # Same order as the deck: the default values, overridden by the technology file where it has them
    decks = f"{kit}/libs.tech/klayout/tech/drc/rule_decks"
    default = f"{decks}/sg13g2_tech_default.json"
    technology = f"{kit}/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
    if not os.path.isfile(default):
        fail(f"missing the kit's rule values {default}")
    rules = json.load(open(default))["drc_rules"]
    if os.path.isfile(technology):
        rules.update(json.load(open(technology)).get("drc_rules", {}))
    return rules


def placements(layout, top):
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            count[child] = count.get(child, 0) + count[index] * instance.size()
    return count


def shape_count(layout, count, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    return sum(layout.cell(cell).shapes(index).size() * number for cell, number in count.items())


def window_origins(low, high, size, step):
    # Base grid from the lower edge, plus one window against the upper edge where the grid stops short of it
    extent = high - low
    if extent <= size:
        return [low]
    count = 1 + (extent - size) // step
    origins = [low + number * step for number in range(count)]
    if origins[-1] + size < high:
        origins.append(high - size)
    return origins


class Windows(db.TileOutputReceiver):
    def __init__(self, boundary, windows):
        self.boundary = boundary
        self.windows = windows
        self.total = 0
        self.areas = [0] * len(windows)

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.total += obj.area(self.boundary)
        for number, window in enumerate(self.windows):
            if window.overlaps(tile):
                self.areas[number] += obj.area(window)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, by default the only one")
    parser.add_argument("--kit", default=os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2")
    parser.add_argument("--macro", action="append", default=[], help="list the outlines of this cell's instances")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    if not os.path.isfile(args.gds):
        fail(f"missing {args.gds}")
    rules = kit_rules(args.kit)
    window_um = rules["MFil_h_w"]
    if rules["AFil_g_w"] != window_um:
        fail(f"Activ window {rules['AFil_g_w']} um differs from the metal window {window_um} um")

    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{args.gds} has no cell {args.top}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]

    print(f"metal_density: layout {args.gds}, md5 {md5(args.gds)}, top cell {top.name}")
    def_file = os.path.join(os.path.dirname(args.gds), "final.def")
    if os.path.isfile(def_file):
        print(f"metal_density: {def_file} beside it, md5 {md5(def_file)}")

    # Area
    # The deck divides by prBoundary where the layout has one and by the layout's extent otherwise.
    count = placements(layout, top)
    boundary_index = layout.find_layer(*PR_BOUNDARY)
    if boundary_index is not None and shape_count(layout, count, *PR_BOUNDARY):
        boundary = db.Region(top.begin_shapes_rec(boundary_index)).bbox()
        source = "prBoundary (189/0)"
    else:
        boundary = top.bbox()
        source = "the layout's extent"
    if boundary.empty() or boundary.area() == 0:
        fail(f"{top.name} is empty")
    block_area = boundary.area() * dbu * dbu
    print(f"metal_density: area {boundary.to_dtype(dbu)} from {source}, {block_area:.1f} um2")

    # Fill and exclusion shapes
    fill = {}
    others = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        number = shape_count(layout, count, info.layer, info.datatype)
        if info.datatype == FILLER and number:
            fill[str(info)] = number
        if (info.datatype in (NOFILL, SLIT) or (info.layer, info.datatype) == NO_METAL_FILLER) and number:
            others[str(info)] = number
    print(f"metal_density: fill shapes (datatype {FILLER}): {sum(fill.values())}"
          + "".join(f", {number} on {name}" for name, number in sorted(fill.items())))
    print(f"metal_density: nofill (datatype {NOFILL}), slit (datatype {SLIT}) and NoMetFiller (160/0) shapes: "
          f"{sum(others.values())}" + "".join(f", {number} on {name}" for name, number in sorted(others.items())))
    if fill:
        fail(f"{top.name} holds fill shapes, which belong to the chip")

    # Layers that must be there
    empty = [name for name, layer, _, required, _ in LAYERS if required and not shape_count(layout, count, layer, 0)]
    if empty:
        fail(f"no shapes on {', '.join(empty)} in {top.name}")

    # Windows of the deck, half a window apart
    window = round(window_um / dbu)
    step = window // 2
    windows = [db.Box(x, y, min(x + window, boundary.right), min(y + window, boundary.top))
               for y in window_origins(boundary.bottom, boundary.top, window, step)
               for x in window_origins(boundary.left, boundary.right, window, step)]
    print(f"metal_density: {len(windows)} windows of {window_um:g} x {window_um:g} um, step {step * dbu:g} um")

    # One pass over the layout in tiles, all layers at once
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = args.threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tile_origin(boundary.left * dbu, boundary.bottom * dbu)
    processor.frame = boundary.to_dtype(dbu)
    receivers = {}
    script = []
    for name, layer, additions, _, _ in LAYERS:
        terms = []
        for datatype in (0,) + additions + (SLIT,):
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            processor.input(f"{name}_{datatype}", top.begin_shapes_rec(index))
            terms.append((datatype, f"{name}_{datatype}"))
        added = " + ".join(term for datatype, term in terms if datatype != SLIT) or None
        removed = [term for datatype, term in terms if datatype == SLIT]
        receivers[name] = Windows(boundary, windows)
        processor.output(name, receivers[name])
        if added:
            expression = f"({added})" + "".join(f" - {term}" for term in removed)
            script.append(f"_output({name}, ({expression}) & _tile)")
    processor.queue("; ".join(script))
    processor.execute("layer density")

    # Table
    def percent(value):
        return "-" if value is None else f"{100 * value:.2f}"

    def rule(low, high):
        values = [rules[key] if key else None for key in (low, high)]
        return values, f"{percent(values[0])} / {percent(values[1])}"

    print()
    print(f"{'Layer':<10} {'GDS':>4} {'Block %':>8} {'Window min %':>13} {'at (um)':>18} {'Window max %':>13} "
          f"{'at (um)':>18} {'Global min/max %':>17} {'Window min/max %':>17}")
    below_global = []
    below_window = []
    for name, layer, _, _, keys in LAYERS:
        receiver = receivers[name]
        density = receiver.total * dbu * dbu / block_area
        ratios = [area / box.area() for area, box in zip(receiver.areas, windows)]
        low = min(range(len(ratios)), key=lambda number: ratios[number])
        high = max(range(len(ratios)), key=lambda number: ratios[number])
        (global_min, _), global_text = rule(keys[0], keys[1])
        (window_min, _), window_text = rule(keys[2], keys[3])
        if global_min is not None and density < global_min:
            below_global.append(f"{name} {percent(density)} < {percent(global_min)}")
        if window_min is not None and ratios[low] < window_min:
            number = sum(ratio < window_min for ratio in ratios)
            below_window.append(f"{name} in {number} of {len(ratios)}")

        def corner(number):
            return f"({windows[number].left * dbu:.2f}, {windows[number].bottom * dbu:.2f})"

        print(f"{name:<10} {layer:>4} {percent(density):>8} {percent(ratios[low]):>13} {corner(low):>18} "
              f"{percent(ratios[high]):>13} {corner(high):>18} {global_text:>17} {window_text:>17}")
    print()
    print(f"metal_density: below the kit's global minimum: {'; '.join(below_global) or 'none'}")
    print(f"metal_density: windows below the kit's window minimum: {'; '.join(below_window) or 'none'}")

    # Macro outlines
    for macro in args.macro:
        cell = layout.cell(macro)
        boxes = [] if cell is None else sorted(
            (instance.bbox() for instance in top.each_inst() if instance.cell_index == cell.cell_index()),
            key=lambda box: (box.left, box.bottom))
        if not boxes:
            fail(f"no instance of {macro} in {top.name}")
        for box in boxes:
            print(f"metal_density: {macro} at {box.to_dtype(dbu)}")

    print(f"metal_density: {len(LAYERS)} layers measured in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
