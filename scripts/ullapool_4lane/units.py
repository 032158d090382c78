#!/usr/bin/env python3
"""Cells and area of a flat netlist by unit. Registers and macros carry their unit in their names; each
other cell joins the unit of the nearest register or macro that it feeds, found by a search backward
from every data input at once."""

import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

UNITS = [
    (r"u_matrix_array\.g_lane\[(\d)\]\.", "lane {0}"),
    (r"u_matrix_array\.u_ldl\.", "LDL^H"),
    (r"u_matrix_array\.u_recip\.", "LDL^H"),
    (r"u_matrix_array\.u_factor_store\.", "factor store"),
    (r"u_matrix_array\.", "array control"),
    (r"(u_\w+)", "{0}"),
]


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name.lstrip("\\"))
        if match:
            return label.format(*match.groups())
    return None


def read_lef(paths):
    """Outputs and area of each master."""
    outputs, areas = {}, {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                outputs[master] = set()
            elif words[0] == "SIZE" and master:
                areas[master] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs, areas


def read_netlist(path):
    text = Path(path).read_text()
    cells = []
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", body.strip(), re.S)
        cells.append((master, name, pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()
    outputs, areas = read_lef(args.lefs)
    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"units: no cells in {args.netlist}")
    unknown = sorted({master for master, _, _ in cells if master not in areas})
    if unknown:
        sys.exit(f"units: masters without a LEF: {unknown[:5]}")

    driver = {}
    inputs = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins:
            if pin in outputs[master]:
                driver[net] = index
            else:
                inputs[index].append(net)
                sinks[net].append(index)

    unit = [None] * len(cells)
    queue = collections.deque()
    for index, (master, name, _) in enumerate(cells):
        if "$_" in name or "u_macro" in name or name.startswith("\\u_"):
            unit[index] = unit_of(name)
            if unit[index]:
                queue.append(index)
    while queue:
        index = queue.popleft()
        for net in inputs[index]:
            source = driver.get(net)
            if source is not None and unit[source] is None:
                unit[source] = unit[index]
                queue.append(source)

    count = collections.Counter()
    area = collections.Counter()
    for index, (master, _, _) in enumerate(cells):
        label = unit[index] or "ports and ties"
        if outputs[master] == set() or master.startswith("fake"):
            label = label if not master.startswith("fake") else label + " (macros)"
        count[label] += 1
        area[label] += areas[master]
    print(f"{'unit':24} {'cells':>8} {'area um2':>10}")
    for label in sorted(count, key=lambda key: -area[key]):
        print(f"{label:24} {count[label]:8d} {area[label]:10.1f}")
    print(f"{'total':24} {sum(count.values()):8d} {sum(area.values()):10.1f}")


if __name__ == "__main__":
    main()
