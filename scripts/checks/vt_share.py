#!/usr/bin/env python3
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
MACRO = re.compile(r"^fake(ram|regfile)")


def fail(message):
    print(f"vt_share: FAIL: {message}")
    sys.exit(1)


def components(path):
    text = path.read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
    masters = []
    for entry in entries:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            fail(f"unparsed component entry: {entry[:80]}")
        masters.append(fields[2])
    if len(masters) != declared:
        fail(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def main():
    if len(sys.argv) != 2:
        fail("usage: vt_share.py NETLIST.def")
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"{path} does not exist")

    # COUNT BY FLAVOUR
    # Taps, fill and decap carry no logic and are left out of both counts
    flavours = Counter()
    for master in components(path):
        if MACRO.match(master) or PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if not match:
            fail(f"cell {master} has no threshold flavour")
        flavours[match.group(1)] += 1

    total = sum(flavours.values())
    if total == 0:
        fail(f"{path} holds no logic cells")
    share = 100.0 * flavours["SL"] / total
    print(f"vt_share: {path}")
    print(f"vt_share: cells {total}, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")
    print(f"vt_share: SLVT {share:.2f}% (limit {LIMIT_PCT:.0f}%)")
    if share > LIMIT_PCT:
        fail(f"SLVT share {share:.2f}% is over {LIMIT_PCT:.0f}%")
    print("vt_share: PASS")


if __name__ == "__main__":
    main()
