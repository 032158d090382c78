#!/usr/bin/env python3
"""Marks the cells that the ECO added on a picture of the whole layout."""

import re
import struct
import subprocess
import sys
from pathlib import Path

def_path, changes_path, picture, out = sys.argv[1:5]
text = Path(def_path).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
places = {name.replace("\\", ""): (int(x), int(y)) for name, x, y in
          re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", components, re.M)}

changes = Path(changes_path).read_text()
added = changes.split("cells added:")[1].split("cells removed:")[0]
names = [line.split()[0].replace("\\", "") for line in added.splitlines()[1:] if line.strip()]
missing = [name for name in names if name not in places]
if not names or missing:
    sys.exit(f"mark_picture: {len(names)} added cells, {len(missing)} not placed in {def_path}")

# The viewer centres the die with an equal margin on every side
width, height = struct.unpack(">II", Path(picture).read_bytes()[16:24])
die_width, die_height = die[2] - die[0], die[3] - die[1]
pixels_per_unit = (width - height) / (die_width - die_height)
margin = (width - die_width * pixels_per_unit) / 2

draws = []
for name in names:
    x, y = places[name]
    px = margin + (x - die[0]) * pixels_per_unit
    py = height - margin - (y - die[1]) * pixels_per_unit
    draws.append(f"rectangle {px - 6:.0f},{py - 6:.0f} {px + 6:.0f},{py + 6:.0f}")
subprocess.run(["convert", picture, "-fill", "none", "-stroke", "yellow", "-strokewidth", "3",
                "-draw", " ".join(draws), out], check=True)
print(f"mark_picture: {len(names)} cells marked on {out}")
