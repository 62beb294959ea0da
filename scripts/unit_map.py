#!/usr/bin/env python3
"""Draws the placed cells of a DEF by unit into a PNG and prints the cell density of the datapath
channel in columns across the die."""

import argparse
import os
import re
import struct
import sys
import zlib

# Units by the first instance name below the top, in drawing colors
UNITS = (
    ("u_input", (230, 120, 0)),
    ("g_two_lanes.u_lane0", (200, 30, 30)),
    ("g_two_lanes.u_lane1", (240, 90, 160)),
    ("u_lane", (200, 30, 30)),
    ("u_chest", (40, 90, 220)),
    ("u_combine", (30, 160, 60)),
    ("u_pack", (130, 60, 200)),
    ("u_tmap", (0, 170, 170)),
    ("u_frame", (120, 120, 0)),
    ("u_regs", (110, 80, 40)),
    ("u_host_bridge", (110, 80, 40)),
)
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path, encoding="utf-8", errors="replace").read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_components(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            cells.append((match.group(1).replace("\\", ""), match.group(2),
                          int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)))
    return die, cells


def unit_color(name):
    for prefix, color in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "_"):
            return color
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixel", type=float, default=4.0, help="um per pixel")
    parser.add_argument("--channel", nargs=2, type=float, metavar=("Y0", "Y1"),
                        help="datapath channel rows for the density columns")
    parser.add_argument("--column", type=float, default=200.0, help="width of a density column in um")
    args = parser.parse_args()

    refs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(refs, "sg13g2_sram", "lef", name) for name in
             os.listdir(os.path.join(refs, "sg13g2_sram", "lef")) if name.endswith(".lef")]
    sizes = read_lef_sizes(lefs)
    die, cells = read_components(args.def_file)

    width = int((die[2] - die[0]) / args.pixel) + 1
    height = int((die[3] - die[1]) / args.pixel) + 1
    pixels = bytearray([255] * (width * height * 3))

    def paint(x0, y0, x1, y1, color):
        for py in range(int(y0 / args.pixel), min(height, int(y1 / args.pixel) + 1)):
            row = height - 1 - py
            for px in range(int(x0 / args.pixel), min(width, int(x1 / args.pixel) + 1)):
                offset = (row * width + px) * 3
                pixels[offset:offset + 3] = bytes(color)

    columns = {}
    for name, master, x, y, orient in cells:
        if master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master.startswith("RM_"):
            paint(x, y, x + cell_width, y + cell_height, MACRO)
            continue
        if "fill" in master or "tap" in master:
            continue
        paint(x, y, x + cell_width, y + cell_height, unit_color(name))
        if args.channel and args.channel[0] <= y < args.channel[1]:
            column = int(x // args.column)
            columns[column] = columns.get(column, 0.0) + cell_width * cell_height

    write_png(args.png, width, height, pixels)

    if args.channel:
        span = args.channel[1] - args.channel[0]
        print(f"Cell density of the channel, y {args.channel[0]:.1f} to {args.channel[1]:.1f} um")
        for column in sorted(columns):
            print(f"x {column * args.column:7.1f} to {(column + 1) * args.column:7.1f} um"
                  f"  {100.0 * columns[column] / (args.column * span):5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
