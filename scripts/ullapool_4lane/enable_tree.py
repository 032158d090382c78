#!/usr/bin/env python3
"""Buffers and inverters of the scan_en tree in a DEF, by the name prefix that the repair step gave
them, with the depth of the tree and its deepest chain from the port."""

import collections
import re
import sys


def read_def(path):
    masters, nets = {}, {}
    section, text = None, ""
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.startswith("-"):
                fields = line.split()
                masters[fields[1]] = fields[2]
            elif section == "nets":
                text += " " + line
                if line.endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)(.*)", text)
                    if match:
                        body = match.group(2).split("+ ROUTED")[0]
                        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
                    text = ""
    return masters, nets


def main():
    masters, nets = read_def(sys.argv[1])
    if "scan_en" not in nets:
        sys.exit(f"enable_tree: no net scan_en in {sys.argv[1]}")
    net_of = {(inst, pin): name for name, pins in nets.items() for inst, pin in pins}
    depth, parent, cells, queue = {"scan_en": 0}, {}, [], ["scan_en"]
    while queue:
        net = queue.pop(0)
        driver = next((inst for inst, pin in nets[net] if pin == "Y"), "scan_en")
        for inst, pin in nets[net]:
            master = masters.get(inst, "")
            if pin == "A" and master.startswith(("BUF", "INV")):
                output = net_of.get((inst, "Y"))
                cells.append(inst)
                parent[inst] = driver
                if output and output not in depth:
                    depth[output] = depth[net] + 1
                    queue.append(output)
    if not cells:
        sys.exit("enable_tree: scan_en drives no buffer")
    level = {inst: depth[net_of[(inst, "A")]] + 1 for inst in cells}
    print(f"scan_en tree: {len(cells)} cells, {max(level.values())} levels")
    for prefix, count in collections.Counter(re.sub(r"\d+$", "", inst) for inst in cells).most_common():
        print(f"  {count:5d} {prefix}")
    chain, inst = [], max(cells, key=level.get)
    while inst != "scan_en":
        chain.append(f"{re.sub(r'[0-9]+$', '', inst)}:{masters[inst].split('_')[0]}")
        inst = parent[inst]
    print("deepest chain, port first: " + " > ".join(reversed(chain)))


main()
