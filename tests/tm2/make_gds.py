#!/usr/bin/env python3
"""Write a small GDS for the TopMetal2 check: a block with one layout fault, or none."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("case", choices=["clean", "block_shape", "close_lines", "short_run", "far_lines"])
parser.add_argument("target")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rasbora_loc")
metal1 = layout.layer(8, 0)
topmetal2 = layout.layer(134, 0)
top.shapes(metal1).insert(db.DBox(0, 0, 200, 200))


def um(*values):
    return db.DBox(*values)


if args.case == "block_shape":
    top.shapes(topmetal2).insert(um(10, 10, 20, 100))
else:
    # Two parallel lines inside a cell named as a kit I/O cell, which may hold TopMetal2
    gap, run = {"clean": (None, None), "close_lines": (3, 60), "short_run": (3, 40), "far_lines": (5, 60)}[args.case]
    if gap is not None:
        pad = layout.create_cell("sg13g2_IOPadIn")
        pad.shapes(topmetal2).insert(um(0, 0, 10, run))
        pad.shapes(topmetal2).insert(um(10 + gap, 0, 13 + gap, run))
        top.insert(db.DCellInstArray(pad.cell_index(), db.DTrans(db.DVector(50, 50))))

layout.write(args.target)
