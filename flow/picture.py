#!/usr/bin/env python3
# Placement picture by unit
import re
import struct
import sys
import zlib

from unit_cells import CLOCK_TREE, PORTS, RESETS, attribute

SCALE = 4  # pixels per micron

# Unit colours, every cell given its unit by the netlist
COLOURS = {
    "lane control": (230, 140, 30),
    "lane merge": (250, 190, 110),
    "packer": (180, 90, 20),
    "per-RE unit": (60, 110, 220),
    "channel estimator": (40, 170, 90),
    "covariance": (150, 200, 60),
    "scheduler": (200, 60, 160),
    "grid store": (230, 210, 60),
    "grid writer": (120, 220, 220),
    "descriptor queue": (170, 90, 220),
    "ring node": (220, 60, 60),
    "config sync": (240, 120, 120),
    CLOCK_TREE: (255, 255, 255),
    PORTS: (255, 255, 255),
    RESETS: (255, 255, 255),
}
# The lanes alternate between two families of warm colours, so that neighbours differ
LANE_COLOURS = [(230, 140, 30), (250, 220, 80), (200, 90, 40), (255, 180, 120),
                (240, 110, 60), (220, 200, 40), (170, 70, 20), (250, 150, 90)]
LABEL = (0, 0, 0)
# Digits of 3 x 5 dots, one string a row, for the lane labels
DIGITS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
}
DOT = 6  # pixels per label dot
OTHER = (150, 150, 150)
TAP = (70, 70, 70)
MACRO = (235, 235, 235)
BACKGROUND = (20, 20, 30)
EDGE = (255, 255, 255)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def colour_of(unit, cell):
    if "TAPCELL" in cell:
        return TAP
    if cell.startswith("fakeram"):
        return MACRO
    if unit and unit.startswith("lane ") and unit[5:].isdigit():
        return LANE_COLOURS[int(unit[5:]) % len(LANE_COLOURS)]
    return COLOURS.get(unit, OTHER)


def draw_label(pixels, text, x_centre, y_centre):
    """Write digits in black dots, centred on a pixel position."""
    height = len(pixels)
    left = x_centre - (4 * len(text) - 1) * DOT // 2
    top = y_centre - 5 * DOT // 2
    for index, character in enumerate(text):
        for row, bits in enumerate(DIGITS[character]):
            for column, bit in enumerate(bits):
                if bit != "1":
                    continue
                for dy in range(DOT):
                    line_index = top + row * DOT + dy
                    if not 0 <= line_index < height:
                        continue
                    line = pixels[line_index]
                    for dx in range(DOT):
                        x = left + (4 * index + column) * DOT + dx
                        if 0 <= x < len(line) // 3:
                            line[3 * x:3 * x + 3] = bytes(LABEL)


def main(def_path, png_path, lef_paths):
    sizes = lef_sizes(lef_paths)
    unit, _ = attribute(def_path)
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    # Paint each placed instance, macros last so their outlines stay visible
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section)
    placed = [item for item in placed if not item[1].startswith("FILLER")]
    placed.sort(key=lambda item: item[1].startswith("fakeram"))
    for instance, cell, x, y, orient in placed:
        w, h = sizes.get(cell, (0.054, 0.27))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        colour = colour_of(unit.get(instance), cell)
        x0 = int(int(x) / units * SCALE)
        y0 = int(int(y) / units * SCALE)
        x1 = max(x0 + 1, int((int(x) / units + w) * SCALE))
        y1 = max(y0 + 1, int((int(y) / units + h) * SCALE))
        for row in range(max(0, y0), min(height, y1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, x0), min(width, x1)):
                edge = cell.startswith("fakeram") and (row in (y0, y1 - 1) or column in (x0, x1 - 1))
                line[3 * column:3 * column + 3] = bytes(EDGE if edge else colour)

    # Label each lane with its index at the middle of its cells
    centres = {}
    for instance, cell, x, y, orient in placed:
        found = unit.get(instance)
        if found and found.startswith("lane ") and found[5:].isdigit():
            entry = centres.setdefault(found[5:], [0.0, 0.0, 0])
            entry[0] += int(x) / units
            entry[1] += int(y) / units
            entry[2] += 1
    for index, (x_sum, y_sum, count) in sorted(centres.items()):
        draw_label(pixels, index, int(x_sum / count * SCALE), height - 1 - int(y_sum / count * SCALE))

    # Write the PNG
    raw = b"".join(b"\x00" + bytes(line) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(png_path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"picture: {len(placed)} instances, {width} x {height} pixels, wrote {png_path}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
