#!/usr/bin/env python3
"""Marks the spare cells that a metal-only change uses on a picture of the layout, by group."""

import re
import struct
import subprocess
import sys
from pathlib import Path

COLOURS = {"lane0": "yellow", "lane1": "yellow", "core": "cyan", "ring": "magenta", "tie": "white"}

def_path, plan_path, picture, out = sys.argv[1:5]
text = Path(def_path).read_text()
die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
places = {name.replace("\\", ""): (int(x), int(y)) for name, x, y in
          re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", components, re.M)}

used = [line.split()[1:4:2] for line in Path(plan_path).read_text().splitlines() if line.startswith("use ")]
missing = [name for _, name in used if name not in places]
if not used or missing:
    sys.exit(f"mark_used: {len(used)} used spares, {len(missing)} not placed in {def_path}")

# The viewer centres the die with an equal margin on every side
width, height = struct.unpack(">II", Path(picture).read_bytes()[16:24])
die_width, die_height = die[2] - die[0], die[3] - die[1]
pixels_per_unit = (width - height) / (die_width - die_height)
margin = (width - die_width * pixels_per_unit) / 2

command = ["convert", picture, "-fill", "none", "-strokewidth", "2"]
for group, name in used:
    x, y = places[name]
    px = margin + (x - die[0]) * pixels_per_unit
    py = height - margin - (y - die[1]) * pixels_per_unit
    command += ["-stroke", COLOURS.get(group, "red"), "-draw", f"rectangle {px - 5:.0f},{py - 5:.0f} {px + 5:.0f},{py + 5:.0f}"]
subprocess.run(command + [out], check=True)
print(f"mark_used: {len(used)} spare cells marked on {out}")
