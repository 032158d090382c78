#!/usr/bin/env python3
"""Where each unit's registers and macros stand in a placed DEF: count, the 10th to 90th percentile
of x and y, and the mean, in um."""

import re
import statistics
import sys
from pathlib import Path

UNITS = [
    (r"u_matrix_array\.g_lane\[(\d)\]\.", "lane {0}"),
    (r"u_matrix_array\.u_(ldl|recip)\.", "LDL^H"),
    (r"u_matrix_array\.", "array control"),
    (r"(u_\w+)", "{0}"),
]
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)

path = Path(sys.argv[1])
text = path.read_text()
units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not units_match:
    sys.exit(f"spread: {path} gives no database units")
dbu = int(units_match[1])
found = {}
for name, master, x, y in COMPONENT.findall(text):
    name = name.replace("\\", "")
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            found.setdefault(label.format(*match.groups()), []).append((int(x) / dbu, int(y) / dbu))
            break
if not found:
    sys.exit(f"spread: no unit's cells in {path}")


def span(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 10], ordered[len(ordered) * 9 // 10], statistics.mean(values)


print(f"{'unit':16} {'cells':>6}  {'x 10%':>7} {'x 90%':>7} {'x mean':>7}  {'y 10%':>7} {'y 90%':>7} {'y mean':>7}")
for label in sorted(found):
    places = found[label]
    if len(places) < 10:
        continue
    x_low, x_high, x_mean = span([x for x, _ in places])
    y_low, y_high, y_mean = span([y for _, y in places])
    print(f"{label:16} {len(places):6d}  {x_low:7.1f} {x_high:7.1f} {x_mean:7.1f}  {y_low:7.1f} {y_high:7.1f} {y_mean:7.1f}")
