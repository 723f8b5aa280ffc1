#!/usr/bin/env python3
"""TopMetal2 belongs to the chip: fail on any TopMetal2 shape of the block, and check the kit's TM2.bR rule."""

import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = 134
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    sys.exit(f"check_tm2: FAIL {message}")


def io_cell_names(path):
    library = db.Layout()
    library.read(path)
    return {cell.name for cell in library.each_cell()}


def main():
    kit = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2"
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--io-gds", default=f"{kit}/libs.ref/sg13g2_io/gds/sg13g2_io.gds")
    args = parser.parse_args()
    for path in (args.gds, args.io_gds):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer == TOPMETAL2]

    # Shapes outside the I/O cells
    # Every datatype of the layer counts (drawing, pin, fill), texts aside.
    exempt = set()
    io_names = io_cell_names(args.io_gds)
    for cell in layout.each_cell():
        if cell.name in io_names:
            exempt.add(cell.cell_index())
            exempt.update(cell.called_cells())
    found = {}
    for cell in layout.each_cell():
        if cell.cell_index() in exempt:
            continue
        count = sum(1 for index in layers for shape in cell.shapes(index).each() if not shape.is_text())
        if count:
            found[cell.name] = count
    for name, count in sorted(found.items()):
        print(f"check_tm2: {count} TopMetal2 shapes in cell {name}")

    # TM2.bR
    # Wide parts are what survives an undersize and oversize by half the width bound, as in the kit's deck.
    metal = db.Region()
    for index in layers:
        metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    half = round(WIDE_UM / 2 / layout.dbu)
    wide = metal.sized(-half).sized(half)
    spacing = metal.separation_check(wide, round(SPACE_UM / layout.dbu), False, db.Region.Euclidian, None,
                                     round(RUN_UM / layout.dbu) + 1, None)
    for pair in list(spacing.each())[:10]:
        print(f"check_tm2: TM2.bR {pair.distance() * layout.dbu:.3f} um at {pair.bbox().to_dtype(layout.dbu)}")

    print(f"check_tm2: {top.name}: {sum(found.values())} TopMetal2 shapes outside I/O cells, "
          f"{metal.count()} TopMetal2 polygons in all, {spacing.count()} TM2.bR violations")
    if found or spacing.count():
        fail(f"{args.gds}: TopMetal2 in the block or TM2.bR broken")
    print("check_tm2: PASS")


if __name__ == "__main__":
    main()
