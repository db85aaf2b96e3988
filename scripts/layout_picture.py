#!/usr/bin/env python3
"""Draws a small PNG of a placed or routed level from its DEF and LEF files.

Macros and pads are filled boxes, standard cells are shaded by their density; filler cells are left out.
Usage: layout_picture.py OUT.png DEF LEF [LEF ...]
"""
import re
import struct
import sys
import zlib

WIDTH = 640

# Colours by kind
BACKGROUND = (255, 255, 255)
PAD = (150, 150, 150)
SRAM = (40, 70, 160)
BLOCK = (170, 200, 235)
BLOCK_EDGE = (60, 100, 170)
CELLS = (200, 60, 40)


def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(def_file):
    units = 1000.0
    die = None
    components = []
    placement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as source:
        text = source.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [float(value) / units for value in match.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for statement in section.split(";"):
        found = placement.search(" ".join(statement.split()))
        if found:
            name, master, x, y, orient = found.groups()
            components.append((name, master, float(x) / units, float(y) / units, orient))
    return die, components


def write_png(name, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(name, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                    + chunk(b"IEND", b""))


def main():
    out, def_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = read_sizes(lef_files)
    die, components = read_def(def_file)
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [BACKGROUND] * (WIDTH * height)
    density = [0.0] * (WIDTH * height)

    def box(x0, y0, x1, y1, colour, edge=None):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(WIDTH - 1, int((x1 - die[0]) * scale))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height - 1, int((die[3] - y0) * scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                border = row in (top, bottom) or column in (left, right)
                pixels[row * WIDTH + column] = edge if (edge and border) else colour

    # Standard cell density first, macros over it
    for name, master, x, y, orient in components:
        width, height_um = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height_um = height_um, width
        if master.startswith("sg13g2_") and not master.startswith("sg13g2_IOPad") \
                and not master.startswith("sg13g2_Filler") and not master.startswith("sg13g2_Corner") \
                and not master.startswith("sg13g2_fill_"):
            column = int((x + width / 2 - die[0]) * scale)
            row = int((die[3] - y - height_um / 2) * scale)
            if 0 <= column < WIDTH and 0 <= row < height:
                density[row * WIDTH + column] += width * height_um
    pixel_area = (1.0 / scale) ** 2
    for index, area in enumerate(density):
        if area > 0.0:
            share = min(1.0, area / pixel_area)
            pixels[index] = tuple(int(BACKGROUND[k] + (CELLS[k] - BACKGROUND[k]) * (0.25 + 0.75 * share))
                                  for k in range(3))

    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        width, height_um = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height_um = height_um, width
        if master.startswith("RM_IHPSG13"):
            box(x, y, x + width, y + height_um, SRAM)
        elif master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Corner") \
                or master.startswith("bondpad"):
            box(x, y, x + width, y + height_um, PAD)
        elif not master.startswith("sg13g2_"):
            box(x, y, x + width, y + height_um, BLOCK, BLOCK_EDGE)

    write_png(out, pixels, WIDTH, height)


if __name__ == "__main__":
    main()
