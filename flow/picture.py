"""Picture of the routed block from its DEF, with the cells coloured by unit, and the legend as a table."""

import argparse
import re
import sys

import numpy as np

from raster import fill_box, hex_colour, outline_box, write_png

# Units by instance name, first match wins
# Names are taken without the DEF's escapes. Clock gates (u_gate_*) go with the unit that they gate, and the SRAM
# wrappers sit inside the profile stages. The layout's tie cells are named after their load and so take its unit,
# while its buffers, clock tree, lockup latches and diodes have names of their own and fall through to ADDED.
UNITS = [
    ("input stage", "orange", "#E69F00", r"u_input_stage\.|u_gate_input\."),
    ("profile stages and SRAM wrappers", "sky blue", "#56B4E9",
     r"g_lane\[\d+\]\.(g_channel\[\d+\]\.|u_gate_profile\.)"),
    ("RLS engine, reference taps, gain distribution", "bluish green", "#009E73",
     r"u_rls_engine\.|u_reference_taps\.|u_gain_distribution\.|u_gate_(rls|taps|distribution)\."),
    ("canceller lanes", "blue", "#0072B2", r"g_lane\[\d+\]\.(u_canceller_lane|u_gate_lane)\."),
    ("output stage", "vermilion", "#D55E00", r"u_output_stage\.|u_gate_output\."),
    ("pass-through bus registers", "yellow", "#F0E442", r"u_bus_pipe\.|u_gate_bus\."),
    ("ring slave, register file, crossings", "reddish purple", "#CC79A7",
     r"u_ring_slave\.|u_register_file\.|u_(config|status)_crossing\.|u_gate_(config|status)\.|u_ring_reset_sync\."),
    ("top-level logic and core reset", "black", "#000000", r"_\d+_$|u_core_reset_sync\.|u_gate_reset\."),
]
ADDED = ("added by the layout tool", "grey", "#A0A0A0")
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_\d+$")

# Pin groups, coloured like the unit behind them
PIN_GROUPS = [
    ("rx_*, ref_*, chirp_* (west)", "input stage", r"(rx|ref|chirp)_"),
    ("out_* (east)", "output stage", r"out_"),
    ("bus_in_*, bus_out_* (north, south)", "pass-through bus registers", r"bus_"),
    ("ring_*, clk, rst_n, scan_* (north)", "ring slave, register file, crossings", r"ring_|clk$|rst_n$|scan_"),
]

BACKGROUND = hex_colour("#FFFFFF")
OUTSIDE = hex_colour("#F2F2F2")
SRAM_FILL = hex_colour("#E0DCD0")
OUTLINE = hex_colour("#202020")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_def(path):
    """Return die box, units per micron, components and pin places from a DEF."""
    die = None
    dbu = 1000.0
    components = []
    pins = []
    section = None
    pin_name = None
    place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                found = place.search(line)
                if found:
                    components.append((words[1].replace("\\", ""), words[2], int(found.group(1)),
                                       int(found.group(2)), found.group(3)))
            elif section == "PINS":
                if words[0] == "-":
                    pin_name = words[1]
                found = place.search(line)
                if found and pin_name:
                    pins.append((pin_name, int(found.group(1)), int(found.group(2))))
    if die is None:
        sys.exit(f"FAIL: no DIEAREA in {path}")
    return die, dbu, components, pins


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
parser.add_argument("--macro", required=True, help="master of the SRAM")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--out", required=True)
parser.add_argument("--legend", required=True)
args = parser.parse_args()

sizes = read_lef_sizes(args.lef)
die, dbu, components, pins = read_def(args.def_file)
if not components:
    sys.exit(f"FAIL: no placed components in {args.def_file}")

# Scale
# The die is drawn into the picture less a margin for the pins, at four samples per pixel in each direction.
margin = 10
samples = 4
die_width = (die[2] - die[0]) / dbu
die_height = (die[3] - die[1]) / dbu
scale = (args.width - 2 * margin) / die_width
inner_width = args.width - 2 * margin
inner_height = int(round(die_height * scale))
grid = np.full((inner_height * samples, inner_width * samples), -1, dtype=np.int8)

# Cells into the sample grid
# Each cell covers at least one sample, so that narrow cells are not lost between samples.
patterns = [re.compile(unit[3]) for unit in UNITS]
added_index = len(UNITS)
counts = [0] * (len(UNITS) + 1)
fill_count = 0
macros = []
missing = set()
for name, master, x, y, orient in components:
    if master not in sizes:
        missing.add(master)
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = (x - die[0]) / dbu
    y0 = (y - die[1]) / dbu
    if master == args.macro:
        macros.append((x0, y0, x0 + width, y0 + height))
        continue
    if FILL_MASTER.match(master):
        fill_count += 1
        continue
    index = next((i for i, pattern in enumerate(patterns) if pattern.match(name)), added_index)
    counts[index] += 1
    left = int(x0 * scale * samples)
    right = max(left + 1, int(round((x0 + width) * scale * samples)))
    top = int((die_height - y0 - height) * scale * samples)
    bottom = max(top + 1, int(round((die_height - y0) * scale * samples)))
    grid[top:bottom, left:right] = index
if missing:
    sys.exit("FAIL: no LEF size for " + " ".join(sorted(missing)))
if not macros:
    sys.exit(f"FAIL: no instance of {args.macro} in {args.def_file}")

# Colour per pixel
# A pixel takes the mean colour of the cells in it. The gaps between cells are left out of the mean, so that a
# unit keeps its colour at any density, and only a pixel with little cell area in it fades to the background.
palette = np.array([hex_colour(unit[2]) for unit in UNITS] + [hex_colour(ADDED[2])], dtype=float)
weights = np.zeros((inner_height, inner_width, len(palette)))
for index in range(len(palette)):
    hits = grid == index
    weights[:, :, index] = hits.reshape(inner_height, samples, inner_width, samples).sum(axis=(1, 3))
covered = weights.sum(axis=2)
mean = np.einsum("hwu,uc->hwc", weights, palette) / np.maximum(covered, 1)[:, :, None]
alpha = np.clip(covered / (0.25 * samples * samples), 0, 1)[:, :, None]
inner = alpha * mean + (1 - alpha) * np.array(BACKGROUND, dtype=float)

image = np.zeros((inner_height + 2 * margin, args.width, 3), dtype=np.uint8)
image[:, :] = OUTSIDE
image[margin:margin + inner_height, margin:margin + inner_width] = np.round(inner).astype(np.uint8)


def to_pixel(x, y):
    return margin + int(round(x * scale)), margin + int(round((die_height - y) * scale))


# SRAMs
for x0, y0, x1, y1 in macros:
    left, bottom = to_pixel(x0, y0)
    right, top = to_pixel(x1, y1)
    fill_box(image, left, top, right, bottom, SRAM_FILL)
    outline_box(image, left, top, right, bottom, OUTLINE)

# Die outline and pins
# Pins are drawn as ticks across the die edge, in the colour of their group, and the supply pins are left out.
left, bottom = to_pixel(0, 0)
right, top = to_pixel(die_width, die_height)
outline_box(image, left - 1, top - 1, right + 1, bottom + 1, OUTLINE)
unit_colour = {unit[0]: hex_colour(unit[2]) for unit in UNITS}
pin_patterns = [(re.compile(group[2]), unit_colour[group[1]]) for group in PIN_GROUPS]
pin_counts = [0] * len(PIN_GROUPS)
tick = margin - 2
for name, x, y in pins:
    group = next((i for i, (pattern, _) in enumerate(pin_patterns) if pattern.match(name)), None)
    if group is None:
        continue
    pin_counts[group] += 1
    colour = pin_patterns[group][1]
    px, py = to_pixel((x - die[0]) / dbu, (y - die[1]) / dbu)
    distances = [px - left, right - px, py - top, bottom - py]
    edge = distances.index(min(distances))
    if edge == 0:
        fill_box(image, left - tick, py - 1, left + 3, py + 1, colour)
    elif edge == 1:
        fill_box(image, right - 3, py - 1, right + tick, py + 1, colour)
    elif edge == 2:
        fill_box(image, px - 1, top - tick, px + 1, top + 3, colour)
    else:
        fill_box(image, px - 1, bottom - 3, px + 1, bottom + tick, colour)
if sum(pin_counts) == 0:
    sys.exit(f"FAIL: no signal pins placed in {args.def_file}")

write_png(args.out, image)

# Legend
def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


unit_rows = [(unit[0], f"{unit[1]} ({unit[2]})", counts[i]) for i, unit in enumerate(UNITS)]
unit_rows.append((ADDED[0], f"{ADDED[1]} ({ADDED[2]})", counts[added_index]))
unit_rows.append((f"SRAM ({args.macro})", "outlined", len(macros)))
unit_rows.append(("fill cells", "not drawn", fill_count))
pin_rows = [(group[0], group[1], pin_counts[i]) for i, group in enumerate(PIN_GROUPS)]
lines = rst_table(("Unit", "Colour", "Instances"), unit_rows) + [""]
lines += rst_table(("Pins", "Colour of", "Pins"), pin_rows)
with open(args.legend, "w") as legend:
    legend.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"{args.out}: {args.width} x {image.shape[0]} pixels, {scale:.3f} pixels per um")
