#!/usr/bin/env python3
"""Setup and hold through each changed net to the released layout's endpoints, before and after a
metal-only change, worst loss first."""

import sys


def read(path):
    rows = {}
    for line in open(path).read().splitlines()[1:]:
        name, setup, hold = line.split()
        rows[name] = (setup, hold)
    return rows


before, after = read(sys.argv[1]), read(sys.argv[2])
lines = []
for name, (setup, hold) in before.items():
    if setup == "-" or name not in after or after[name][0] == "-":
        continue
    lines.append((float(after[name][0]) - float(setup), name, setup, after[name][0], hold, after[name][1]))
lines.sort()
print(f"{'net':<14} {'setup before':>12} {'setup after':>12} {'change':>8} {'hold before':>12} {'hold after':>11}")
for change, name, setup, setup_after, hold, hold_after in lines:
    print(f"{name:<14} {setup:>12} {setup_after:>12} {change:>8.1f} {hold:>12} {hold_after:>11}")
if not lines:
    sys.exit("compare_timing: no net has figures in both reports")
