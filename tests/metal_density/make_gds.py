#!/usr/bin/env python3
"""Write a small block for the density report: every layer drawn, or one layer missing, or a fill shape added."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("case", choices=["clean", "no_metal3", "fill"])
parser.add_argument("target")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rasbora_loc")
memory = layout.create_cell("tiny_sram")


def draw(cell, layer, datatype, *box):
    cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))


# A 1000 um square, so the windows are at 0 and 200 um on each axis
draw(top, 189, 4, 0, 0, 1000, 1000)
for layer in (1, 5, 8, 30, 50, 67, 126):
    if not (args.case == "no_metal3" and layer == 30):
        draw(top, layer, 0, 0, 0, 100, 1000)

# Metal2 over the western half: 62.5 % of the western windows and 37.5 % of the eastern ones
draw(top, 10, 0, 0, 0, 500, 1000)

# Metal1 inside a macro placed twice
draw(memory, 8, 0, 0, 0, 50, 50)
for x in (300, 600):
    top.insert(db.DCellInstArray(memory.cell_index(), db.DTrans(db.DVector(x, 100))))

if args.case == "fill":
    draw(top, 67, 22, 900, 900, 901, 901)

layout.write(args.target)
