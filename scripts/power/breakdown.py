#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["SRAM", "flop", "clock", "buffer and inverter", "other logic", "spare"]

MACRO_CELL = re.compile(r"^fake(ram|regfile)")
FLOP_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
LEVEL = re.compile(r"^(u_|g_)")


THRESHOLDS = ["LVT", "RVT", "SLVT", "macro"]


def threshold_of(cell):
    if MACRO_CELL.match(cell):
        return "macro"
    match = re.search(r"_(R|L|SL)$", cell)
    if not match:
        fail(f"{cell}: no threshold in the cell name")
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match[1]]


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def group_of(instance, cell):
    if instance.startswith("spare_"):
        return "spare"
    if MACRO_CELL.match(cell):
        return "SRAM"
    if FLOP_CELL.match(cell):
        return "flop"
    # Clock tree cells carry the tree builder's clk prefix at the top level
    if GATE_CELL.match(cell) or ("." not in instance and instance.startswith("clk")
                                 and BUFFER_CELL.match(cell)):
        return "clock"
    if BUFFER_CELL.match(cell):
        return "buffer and inverter"
    return "other logic"


def unit_of(instance):
    parts = instance.split(".")
    if parts[0].startswith("spare_"):
        return "spare cells"
    if len(parts) == 1:
        return "top level: clock tree and repair"
    if parts[0] == "u_matrix_array" and LEVEL.match(parts[1]) and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header {header} is not {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                powers = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power {fields[2:]}")
            rows.append((fields[0], fields[1], *powers))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def macro_allowance(limits_path, rows):
    limits = tomllib.loads(Path(limits_path).read_text())
    try:
        per_macro = limits["power"]["macro_mw"]
    except KeyError:
        fail(f"{limits_path}: no [power] macro_mw")
    total = 0.0
    for _, cell, *_ in rows:
        if MACRO_CELL.match(cell):
            if cell not in per_macro:
                fail(f"{limits_path}: no allowance for macro {cell}")
            total += per_macro[cell]
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="per-instance power table of the sign-off's power run")
    parser.add_argument("--limits", required=True, help="locked limits with the macro allowance")
    parser.add_argument("--report", help="sign-off report whose power_mw the sum must match")
    parser.add_argument("--json", help="write the figures here as well")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    allowance = macro_allowance(arguments.limits, rows)

    by_unit = defaultdict(float)
    by_group = defaultdict(float)
    counts = defaultdict(int)
    unit_groups = defaultdict(lambda: defaultdict(float))
    leakage = 0.0
    leakage_vt = defaultdict(float)
    spare = defaultdict(float)
    for instance, cell, internal, switching, leak, total in rows:
        if abs(internal + switching + leak - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{instance}: parts do not add up to {total}")
        group = group_of(instance, cell)
        unit = unit_of(instance)
        by_unit[unit] += total * 1e3
        by_group[group] += total * 1e3
        unit_groups[unit][group] += total * 1e3
        if total > 0 or group in ("SRAM", "flop"):
            counts[group] += 1
        leakage += leak * 1e3
        leakage_vt[threshold_of(cell)] += leak * 1e3
        if group == "spare":
            spare["cells"] += 1
            spare["leakage"] += leak * 1e6
            kind = "flop clock pins" if FLOP_CELL.match(cell) else "gate internal"
            spare[kind] += internal * 1e6
            spare["switching"] += switching * 1e6

    design = sum(by_group.values())
    power = design + allowance

    if arguments.report:
        report = json.loads(Path(arguments.report).read_text())
        try:
            reported = report["figures"]["power_mw"]
        except KeyError:
            fail(f"{arguments.report}: no power_mw figure")
        if abs(reported - power) > 0.01:
            fail(f"sum {power:.3f} mW differs from the reported {reported:.3f} mW")

    print(f"power_mw {power:.2f}")
    print(f"macro allowance {allowance:.2f}")
    print(f"design {design:.2f}")
    print(f"leakage {leakage:.2f}")
    print("leakage by threshold " + ", ".join(f"{name} {leakage_vt[name]:.3f}" for name in THRESHOLDS))
    print(f"spare cells {int(spare['cells'])}: leakage {spare['leakage']:.1f} uW, flop clock pins "
          f"{spare['flop clock pins']:.1f} uW, gate internal {spare['gate internal']:.1f} uW, "
          f"switching {spare['switching']:.1f} uW")
    print()
    print(f"{'group':<24}{'cells':>8}{'mW':>9}")
    for group in GROUPS:
        print(f"{group:<24}{counts[group]:>8}{by_group[group]:>9.2f}")
    print()
    print(f"{'unit':<36}{'mW':>8}" + "".join(f"{group[:10]:>12}" for group in GROUPS))
    for unit, value in sorted(by_unit.items(), key=lambda item: -item[1]):
        shares = "".join(f"{unit_groups[unit][group]:>12.2f}" for group in GROUPS)
        print(f"{unit:<36}{value:>8.2f}{shares}")

    if arguments.json:
        Path(arguments.json).write_text(json.dumps({
            "power_mw": power, "allowance_mw": allowance, "design_mw": design,
            "leakage_mw": leakage, "leakage_threshold_mw": leakage_vt, "groups_mw": by_group, "cells": counts,
            "units_mw": by_unit, "spare_uw": spare}, indent=1) + "\n")


if __name__ == "__main__":
    main()
