"""Heat map of global routing demand over capacity per gcell, with the SRAMs outlined."""

import argparse
import re
import sys

import numpy as np

from raster import draw_text, fill_box, hex_colour, outline_box, text_width, write_png

# Colour scale of demand over capacity, and the colours off the scale
STOPS = [(0.0, "#FFFFD9"), (0.4, "#FED976"), (0.6, "#FD8D3C"), (0.8, "#E31A1C"), (1.0, "#800026")]
OVERFLOW = hex_colour("#FF00FF")
NO_TRACKS = hex_colour("#B0B0B0")
OUTLINE = hex_colour("#000000")
MARKER = hex_colour("#00C0FF")
PAPER = hex_colour("#FFFFFF")


def colour_of(ratio):
    """Colours for an array of ratios; NaN where a gcell has no tracks in either direction."""
    levels = [stop[0] for stop in STOPS]
    colours = np.array([hex_colour(stop[1]) for stop in STOPS], dtype=float)
    clipped = np.clip(np.nan_to_num(ratio), 0.0, 1.0)
    image = np.stack([np.interp(clipped, levels, colours[:, channel]) for channel in range(3)], axis=-1)
    image[ratio > 1.0] = OVERFLOW
    image[np.isnan(ratio)] = NO_TRACKS
    return np.round(image).astype(np.uint8)


def read_dump(path):
    die = None
    layers = []
    macros = []
    gcells = []
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                die = [int(value) for value in words[1:5]]
                dbu = float(words[6])
            elif words[0] == "layer":
                layers.append((words[1], words[2]))
            elif words[0] == "macro":
                macros.append([int(value) for value in words[2:6]])
            elif words[0] == "gcell":
                gcells.append([float(value) for value in words[1:]])
    if die is None or not layers or not gcells:
        sys.exit(f"FAIL: {path} holds no die, layers or gcells")
    table = np.array(gcells)
    if table.shape[1] != 4 + 2 * len(layers):
        sys.exit(f"FAIL: {path}: {table.shape[1] - 4} values per gcell for {len(layers)} layers")
    return die, dbu, layers, macros, table


def read_markers(path):
    """Boxes of the overflowing gcells in a congestion report of the router, in microns."""
    box = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    markers = []
    with open(path) as report:
        for line in report:
            found = box.search(line)
            if found:
                markers.append([float(value) for value in found.groups()])
    return markers


parser = argparse.ArgumentParser()
parser.add_argument("--gcells", required=True, help="dump of capacity and demand per gcell and layer")
parser.add_argument("--markers", help="congestion report whose overflowing gcells are marked")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--out", required=True)
parser.add_argument("--summary", required=True)
args = parser.parse_args()

die, dbu, layers, macros, table = read_dump(args.gcells)

# Grid
x_edges = np.unique(table[:, 0])
y_edges = np.unique(table[:, 1])
columns = np.searchsorted(x_edges, table[:, 0])
rows = np.searchsorted(y_edges, table[:, 1])
if len(x_edges) * len(y_edges) != len(table):
    sys.exit(f"FAIL: {args.gcells}: {len(table)} gcells on a grid of {len(x_edges)} x {len(y_edges)}")
if [x_edges[0], y_edges[0], table[:, 2].max(), table[:, 3].max()] != die:
    sys.exit(f"FAIL: {args.gcells}: the gcells do not cover the die")

# Demand over capacity per direction
# The layers of one direction are summed, as the router counts a gcell edge. Capacity is what is left after
# blockages and the layer adjustments.
capacity = {"H": np.zeros((len(y_edges), len(x_edges))), "V": np.zeros((len(y_edges), len(x_edges)))}
demand = {"H": np.zeros_like(capacity["H"]), "V": np.zeros_like(capacity["V"])}
layer_overflow = {}
for index, (name, direction) in enumerate(layers):
    layer_capacity = table[:, 4 + 2 * index]
    layer_demand = table[:, 5 + 2 * index]
    capacity[direction][rows, columns] += np.maximum(layer_capacity, 0)
    demand[direction][rows, columns] += np.maximum(layer_demand, 0)
    layer_overflow[name] = int(np.sum(layer_demand > layer_capacity))
ratio = {}
for direction in ("H", "V"):
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio[direction] = np.where(capacity[direction] > 0, demand[direction] / capacity[direction], np.nan)
worst = np.fmax(ratio["H"], ratio["V"])

# Picture
# Row 0 of the grid is the south edge, so the grid is turned upside down for the image.
margin = 10
scale_height = 34
die_width = (die[2] - die[0]) / dbu
die_height = (die[3] - die[1]) / dbu
scale = (args.width - 2 * margin) / die_width
map_height = int(round(die_height * scale))
image = np.zeros((map_height + 2 * margin + scale_height, args.width, 3), dtype=np.uint8)
image[:, :] = PAPER
colours = colour_of(worst)[::-1]
pixel_x = np.round((np.append(x_edges, die[2]) - die[0]) / dbu * scale).astype(int) + margin
pixel_y = margin + map_height - np.round((np.append(y_edges, die[3]) - die[1]) / dbu * scale).astype(int)
for row in range(len(y_edges)):
    for column in range(len(x_edges)):
        fill_box(image, pixel_x[column], pixel_y[row + 1], pixel_x[column + 1], pixel_y[row],
                 colours[len(y_edges) - 1 - row, column])


def to_pixel(x, y):
    return margin + int(round((x - die[0]) / dbu * scale)), margin + map_height - int(round((y - die[1]) / dbu * scale))


for x0, y0, x1, y1 in macros:
    left, bottom = to_pixel(x0, y0)
    right, top = to_pixel(x1, y1)
    outline_box(image, left, top, right, bottom, OUTLINE)
left, bottom = to_pixel(die[0], die[1])
right, top = to_pixel(die[2], die[3])
outline_box(image, left - 1, top - 1, right + 1, bottom + 1, OUTLINE)

# Overflow of the router's own report, as rings round the gcells
markers = read_markers(args.markers) if args.markers else []
for x0, y0, x1, y1 in markers:
    left, bottom = to_pixel(x0 * dbu, y0 * dbu)
    right, top = to_pixel(x1 * dbu, y1 * dbu)
    outline_box(image, left - 2, top - 2, max(right, left + 1) + 2, max(bottom, top + 1) + 2, MARKER)

# Colour scale, 0 to 100 % and the overflow colour beyond
bar_top = margin + map_height + 8
bar_width = 300
bar = colour_of(np.linspace(0.0, 1.0, bar_width))
for offset in range(bar_width):
    fill_box(image, margin + offset, bar_top, margin + offset + 1, bar_top + 10, bar[offset])
overflow_left = margin + bar_width + 24
fill_box(image, overflow_left, bar_top, overflow_left + 30, bar_top + 10, OVERFLOW)
labels = [(margin, "0%"), (margin + bar_width // 2, "50%"), (margin + bar_width - 1, "100%"),
          (overflow_left + 15, ">100%")]
for x, label in labels:
    fill_box(image, x, bar_top + 10, x + 1, bar_top + 13, OUTLINE)
    text_left = min(max(margin, x - text_width(label) // 2), margin + bar_width - text_width(label)) \
        if x < overflow_left else x - text_width(label) // 2
    draw_text(image, text_left, bar_top + 15, label, OUTLINE)
write_png(args.out, image)

# Summary
lines = [f"gcells: {len(x_edges)} x {len(y_edges)}, {(table[0, 2] - table[0, 0]) / dbu:g} um"]
for direction, title in (("H", "horizontal"), ("V", "vertical")):
    values = ratio[direction][~np.isnan(ratio[direction])]
    lines.append(f"{title}: {values.size} gcells with tracks, mean {100 * values.mean():.1f} %, "
                 f"max {100 * values.max():.1f} %, at 90 % or more {np.sum(values >= 0.9)}, "
                 f"over 100 % {np.sum(values > 1.0)}")
lines.append("layer gcells with demand over capacity: " +
             ", ".join(f"{name} {count}" for name, count in layer_overflow.items()))
if args.markers:
    lines.append(f"overflowing gcells marked from {args.markers}: {len(markers)}")
lines.append(f"{args.out}: {image.shape[1]} x {image.shape[0]} pixels")
with open(args.summary, "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))
