#!/usr/bin/env python3
"""Small png of a placed block from its DEF and LEF files: macros dark, cells coloured by
the first level of their instance name.

usage: layout_picture.py BLOCK.def OUT.png LEF [LEF ...]"""
import re
import struct
import sys
import zlib

import numpy as np

def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

sizes = {}
for path in lef_paths:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)

scale = 640.0 / max(die[2] - die[0], die[3] - die[1])
width = int((die[2] - die[0]) * scale) + 1
height = int((die[3] - die[1]) * scale) + 1
image = np.full((height, width, 3), 255, dtype=np.uint8)
palette = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
           (140, 86, 75), (227, 119, 194), (127, 127, 127), (188, 189, 34), (23, 190, 207)]
groups = {}

for name, master, x, y, orient in re.findall(
        r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components):
    if master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    left = int((float(x) / units - die[0]) * scale)
    bottom = int((float(y) / units - die[1]) * scale)
    right = max(left + 1, int(left + cell_width * scale))
    top = max(bottom + 1, int(bottom + cell_height * scale))
    if cell_width * cell_height > 50:
        colour = (40, 40, 40)
    elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    else:
        group = name.split("/")[0] if "/" in name else "top"
        colour = groups.setdefault(group, palette[len(groups) % len(palette)])
    image[height - top:height - bottom, left:right] = colour

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
print(" ".join(f"{group}" for group in groups))
