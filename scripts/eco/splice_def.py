#!/usr/bin/env python3
"""Wiring of the changed nets, taken from the scratch routing into the edited layout's DEF.

usage: splice_def.py EDITED.def SCRATCH.def CHANGED_NETS.txt OUT.def

Every other line of the edited DEF is kept as it is. A changed net must appear in both files with
the same pins, and must be routed in the scratch DEF.
"""

import sys


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    return start, end


def entries(lines, start, end):
    """Each net's lines, by name, in the order of the file."""
    found = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith("- "):
            sys.exit(f"splice_def: unparsed line {index + 1}: {line.strip()}")
        name = line.split()[1]
        block = [line]
        while not block[-1].rstrip().endswith(";"):
            index += 1
            block.append(lines[index])
        found[name] = block
        order.append(name)
        index += 1
    return found, order


def pins(block):
    text = " ".join(line.split("+ ROUTED")[0] if "+ ROUTED" in line else line for line in block)
    text = text.split("+ ROUTED")[0]
    head = text.split("+")[0]
    return sorted(head.replace("(", " ( ").replace(")", " ) ").split()[2:])


def supply_pins_last(lines):
    """The DEF writer puts the supply pins first, while the released database, whose order the LEF
    abstract follows, has them last: they go back to the end of PINS."""
    start = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END PINS"))
    signal, supply = [], []
    block = []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and block:
            (supply if any("+ USE POWER" in l or "+ USE GROUND" in l for l in block) else signal).append(block)
            block = []
        block.append(line)
    if block:
        (supply if any("+ USE POWER" in l or "+ USE GROUND" in l for l in block) else signal).append(block)
    ordered = [line for block in signal + supply for line in block]
    return lines[:start + 1] + ordered + lines[end:]


def main():
    edited_path, scratch_path, changed_path, out_path = sys.argv[1:5]
    edited = open(edited_path).read().splitlines(keepends=True)
    scratch = open(scratch_path).read().splitlines(keepends=True)
    changed = [name for name in open(changed_path).read().split() if name]
    start, end = nets_section(edited)
    edited_nets, order = entries(edited, start, end)
    scratch_start, scratch_end = nets_section(scratch)
    scratch_nets, _ = entries(scratch, scratch_start, scratch_end)
    wanted = {name.replace("[", "\\[").replace("]", "\\]") if name not in edited_nets else name for name in changed}
    problems = []
    for name in wanted:
        if name not in edited_nets or name not in scratch_nets:
            problems.append(f"{name} is missing from a DEF")
            continue
        if pins(edited_nets[name]) != pins(scratch_nets[name]):
            problems.append(f"{name} has other pins in the scratch DEF")
        if not any("ROUTED" in line for line in scratch_nets[name]):
            problems.append(f"{name} is not routed in the scratch DEF")
    if problems:
        sys.exit("splice_def: " + "; ".join(problems))
    body = []
    for name in order:
        body.extend(scratch_nets[name] if name in wanted else edited_nets[name])
    out = supply_pins_last(edited[:start + 1] + body + edited[end:])
    open(out_path, "w").writelines(out)
    print(f"splice_def: {len(wanted)} nets spliced, {len(order) - len(wanted)} kept")


if __name__ == "__main__":
    main()
