#!/usr/bin/env python3
"""Picture of the strip after an ECO: the cells that the released layout lacks in red, the others in grey, macros
and partitions as outlines.

usage: eco_picture.py --start START.def --final FINAL.def --lef A.lef [--lef B.lef ...] --height UM --out STRIP.png
"""

import argparse
import re
import struct
import zlib

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    """Units, die box and components as name -> (master, x, y, orientation)."""
    components = {}
    units = 1000
    die = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                  match.group(5))
    return units, die, components


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--scale", type=float, default=1.5, help="um a pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    _, _, start = read_def(args.start)
    units, die, final = read_def(args.final)
    x0, y1 = die[0], die[3]
    y0 = y1 - int(args.height * units)
    width = int((die[2] - x0) / units / args.scale) + 1
    height = int((y1 - y0) / units / args.scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def paint(x, y, colour):
        column = int((x - x0) / units / args.scale)
        row = int((y1 - y) / units / args.scale)
        if 0 <= column < width and 0 <= row < height:
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    def outline(x, y, w, h, colour):
        for step in range(int(w / args.scale) + 1):
            paint(x + step * args.scale * units, y, colour)
            paint(x + step * args.scale * units, y + h * units, colour)
        for step in range(int(h / args.scale) + 1):
            paint(x, y + step * args.scale * units, colour)
            paint(x + w * units, y + step * args.scale * units, colour)

    added = []
    for name, (master, x, y, orientation) in final.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        w, h = sizes.get(master, (1.0, 1.0))
        if w > 50:
            if orientation in ("E", "W", "FE", "FW"):
                w, h = h, w
            outline(x, y, w, h, (60, 140, 60))
        elif name in start:
            paint(x, y, (170, 170, 170))
        else:
            added.append((x, y))
    for x, y in added:
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                paint(x + dx * args.scale * units, y + dy * args.scale * units, (220, 0, 0))
    write_png(args.out, width, height, pixels)
    print(f"eco_picture: {len(added)} added cells in red, {width} x {height} pixels, {args.out}")


if __name__ == "__main__":
    main()
