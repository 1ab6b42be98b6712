#!/usr/bin/env python3
# Picture of a level's spare clusters

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (255, 255, 255)
MACRO = (170, 170, 190)
CELL = (205, 205, 205)
SPARE = (200, 20, 20)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells and the spare clusters of a routed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for sizes")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    sizes = {}
    for path in options.lef:
        text = open(path).read()
        for block in text.split("\nMACRO ")[1:]:
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
            if match:
                sizes[block.split()[0]] = (float(match.group(1)), float(match.group(2)))
    text = open(options.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    scale = options.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (options.width * height))

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(options.width - 1, max(left, int((x1 - die[0]) * scale)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height - 1, max(top, int((die[3] - y0) * scale)))
        for y in range(top, bottom + 1):
            start = (y * options.width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    spares = 0
    placed = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            sys.exit(f"spare-picture: no size for {master}")
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        width, tall = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        placed.append((name, master, int(x) / units, int(y) / units, width, tall))
    for name, master, x, y, width, tall in placed:
        if not master.startswith("sg13g2_"):
            fill(x, y, x + width, y + tall, MACRO)
    for name, master, x, y, width, tall in placed:
        if master.startswith("sg13g2_") and not name.startswith("spare_"):
            fill(x, y, x + width, y + tall, CELL)
    for name, master, x, y, width, tall in placed:
        if name.startswith("spare_"):
            spares += 1
            fill(x - 3, y - 3, x + width + 3, y + tall + 3, SPARE)
    if spares == 0:
        sys.exit(f"spare-picture: no spares in {options.def_path}")
    write_png(options.out, options.width, height, pixels)
    print(f"spare-picture: {spares} spares drawn on {len(placed)} cells and macros in {options.out}")


if __name__ == "__main__":
    main()
