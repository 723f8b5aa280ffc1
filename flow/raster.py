"""Raster drawing for the layout pictures: PNG output, boxes, outlines and digits."""

import struct
import zlib

import numpy as np

# Digits and a few signs, 3 x 5 pixels each
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "%": "101001010100101", ">": "100010001010100",
    ".": "000000000000010", " ": "000000000000000",
}


def hex_colour(text):
    text = text.lstrip("#")
    return tuple(int(text[i:i + 2], 16) for i in (0, 2, 4))


def write_png(path, image):
    """Write an RGB image (height x width x 3, uint8) as PNG."""
    height, width, _ = image.shape
    rows = np.zeros((height, 1 + 3 * width), dtype=np.uint8)
    rows[:, 1:] = image.reshape(height, 3 * width)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        out.write(chunk(b"IEND", b""))


def fill_box(image, x0, y0, x1, y1, colour):
    """Fill pixel columns x0..x1-1 and rows y0..y1-1, clipped to the image."""
    height, width, _ = image.shape
    x0, x1 = max(0, x0), min(width, x1)
    y0, y1 = max(0, y0), min(height, y1)
    if x0 < x1 and y0 < y1:
        image[y0:y1, x0:x1] = colour


def outline_box(image, x0, y0, x1, y1, colour, thickness=1):
    fill_box(image, x0, y0, x1, y0 + thickness, colour)
    fill_box(image, x0, y1 - thickness, x1, y1, colour)
    fill_box(image, x0, y0, x0 + thickness, y1, colour)
    fill_box(image, x1 - thickness, y0, x1, y1, colour)


def draw_text(image, x, y, text, colour, scale=2):
    """Draw digits and signs with their top left corner at (x, y)."""
    for char in text:
        glyph = GLYPHS[char]
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(index, 3)
                fill_box(image, x + column * scale, y + row * scale, x + (column + 1) * scale,
                         y + (row + 1) * scale, colour)
        x += 4 * scale
    return x


def text_width(text, scale=2):
    return 4 * scale * len(text) - scale
