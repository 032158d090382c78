#!/usr/bin/env python3
"""Summary of a setup measurement (flow/ullapool_1200/measure.tcl): slack histogram, failing endpoints by
unit and register, and the worst paths with their depth, thresholds and wire share."""

import re
import sys
from collections import Counter
from pathlib import Path

BINS = [-1e9, -60, -40, -20, 0, 20, 50, 100, 1e9]
UNIT_DEPTH = 3


def fail(message):
    sys.exit(f"measure_report: {message}")


def read_endpoints(path):
    endpoints = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.fullmatch(r"(-?\d+\.\d) (\S+)", line)
        if not match:
            fail(f"{path}:{number}: unparsed line {line!r}")
        endpoints.append((float(match[1]), match[2]))
    if not endpoints:
        fail(f"{path} lists no endpoint")
    return endpoints


def register(endpoint):
    name = endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def unit(endpoint):
    parts = register(endpoint).split(".")
    return ".".join(parts[:-1][:UNIT_DEPTH]) or "(top)"


def read_paths(path):
    paths = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("PATH "):
            match = re.fullmatch(r"PATH (-?\d+\.\d) (\S+) -> (\S+)", line)
            if not match:
                fail(f"{path}:{number}: unparsed line {line!r}")
            paths.append({"slack": float(match[1]), "start": match[2], "end": match[3], "points": []})
            continue
        match = re.fullmatch(r"  (\S+) (\S+) (input|output|bidirect|internal) (-?\d+\.\d)", line)
        if not match or not paths:
            fail(f"{path}:{number}: unparsed line {line!r}")
        paths[-1]["points"].append((match[1], match[2], match[3], float(match[4])))
    if not paths:
        fail(f"{path} holds no path")
    return paths


def threshold(master):
    match = re.search(r"_(R|L|SL)$", master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match[1]] if match else "other"


def describe(path):
    points = path["points"]
    cell = wire = 0.0
    for previous, point in zip(points, points[1:]):
        step = point[3] - previous[3]
        if point[2] == "input":
            wire += step
        else:
            cell += step
    masters = [point[1] for point in points if point[2] == "output" and point[1] != "-"]
    mix = Counter(threshold(master) for master in masters)
    total = cell + wire
    return len(masters), mix, cell, wire, total


def main():
    endpoints_path, paths_path = sys.argv[1:3]
    clock_only = "--clk" in sys.argv
    endpoints = read_endpoints(endpoints_path)
    paths = read_paths(paths_path)
    if clock_only:
        endpoints = [item for item in endpoints if "RESETN" not in item[1] and "SETN" not in item[1]]
    print(f"endpoints {len(endpoints)}, failing {sum(slack < 0 for slack, _ in endpoints)}, "
          f"worst {min(slack for slack, _ in endpoints):.1f} ps, "
          f"total negative {sum(min(slack, 0) for slack, _ in endpoints) / 1000:.1f} ns")

    print("\nSLACK HISTOGRAM (ps)")
    for low, high in zip(BINS, BINS[1:]):
        count = sum(low <= slack < high for slack, _ in endpoints)
        label = f"< {high:g}" if low < -1e8 else (f">= {low:g}" if high > 1e8 else f"{low:g} to {high:g}")
        print(f"  {label:>14}  {count:6d}")

    failing = [(slack, name) for slack, name in endpoints if slack < 0]
    print("\nFAILING ENDPOINTS BY UNIT")
    by_unit = Counter(unit(name) for _, name in failing)
    for name, count in by_unit.most_common():
        worst = min(slack for slack, endpoint in failing if unit(endpoint) == name)
        print(f"  {count:5d}  worst {worst:7.1f}  {name}")

    print("\nFAILING ENDPOINTS BY REGISTER (20 largest)")
    by_register = Counter(register(name) for _, name in failing)
    for name, count in by_register.most_common(20):
        worst = min(slack for slack, endpoint in failing if register(endpoint) == name)
        print(f"  {count:5d}  worst {worst:7.1f}  {name}")

    print("\nWORST PATHS (one for each register)")
    seen = set()
    shown = 0
    for path in sorted(paths, key=lambda item: item["slack"]):
        key = register(path["end"])
        if key in seen:
            continue
        seen.add(key)
        depth, mix, cell, wire, total = describe(path)
        vt = " ".join(f"{name} {mix[name]}" for name in ("SLVT", "LVT", "RVT") if mix[name])
        print(f"  {path['slack']:7.1f}  {path['start']} -> {path['end']}")
        print(f"           {depth} cells ({vt}), cells {cell:.0f} ps, wires {wire:.0f} ps "
              f"({100 * wire / total:.0f}% of {total:.0f} ps)")
        shown += 1
        if shown == 12:
            break


main()
