#!/usr/bin/env python3
"""Boxes the spare islands of the spare table on a picture of the whole layout."""

import re
import struct
import subprocess
import sys
from pathlib import Path

def_path, table_path, picture, out = sys.argv[1:5]
text = Path(def_path).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) / units for value in
       re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]

# ISLANDS
table = Path(table_path).read_text()
if "\n# islands\n" not in table:
    sys.exit(f"mark_spares: {table_path} has no island section")
section = table.split("\n# islands\n")[1].split("\n# cover")[0]
boxes = []
for line in section.splitlines()[1:]:
    if not line.strip():
        continue
    fields = line.split()
    try:
        boxes.append([float(value) for value in fields[1:5]])
    except (ValueError, IndexError):
        sys.exit(f"mark_spares: unparsed island line: {line}")
if not boxes:
    sys.exit(f"mark_spares: no islands in {table_path}")

# The viewer centres the die with an equal margin on every side
width, height = struct.unpack(">II", Path(picture).read_bytes()[16:24])
die_width, die_height = die[2] - die[0], die[3] - die[1]
pixels_per_um = (width - height) / (die_width - die_height)
margin = (width - die_width * pixels_per_um) / 2

draws = []
for x0, y0, x1, y1 in boxes:
    left = margin + (x0 - die[0]) * pixels_per_um - 4
    right = margin + (x1 - die[0]) * pixels_per_um + 4
    top = height - margin - (y1 - die[1]) * pixels_per_um - 4
    bottom = height - margin - (y0 - die[1]) * pixels_per_um + 4
    draws.append(f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}")
subprocess.run(["convert", picture, "-fill", "none", "-stroke", "yellow", "-strokewidth", "3",
                "-draw", " ".join(draws), out], check=True)
print(f"mark_spares: {len(boxes)} islands marked on {out}")
