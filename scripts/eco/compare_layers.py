#!/usr/bin/env python3
"""Layer by layer difference of two GDS layouts of the same top cell.

usage: compare_layers.py BASE.gds CHANGED.gds LAYOUT.lyt --may-change M1,V1,... [--out REPORT]

Each GDS layer of either file is compared as flat geometry (XOR). The layers that differ are the
masks that the change costs. The run fails when a layer outside --may-change differs, or when the
two top cells are not the same.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def layer_names(lyt_path):
    """GDS layer and datatype to name, from the LEF/DEF layer map of the kit's technology file."""
    text = open(lyt_path).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"compare_layers: no layer map in {lyt_path}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("lyt")
    parser.add_argument("--may-change", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()
    allowed = set(args.may_change.split(","))
    names = layer_names(args.lyt)

    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        sys.exit(f"compare_layers: top cells {tops[0].name} and {tops[1].name} differ")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = int(os.environ.get("THREADS", "4"))
    lines = [f"{'layer':<10} {'gds':>7} {'base shapes':>12} {'changed shapes':>15} {'xor shapes':>11} {'xor um2':>10}"]
    differing = []
    for key in sorted(keys):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        xor = regions[0] ^ regions[1]
        count = xor.count()
        area = xor.area() * layouts[0].dbu ** 2
        name = names.get(key, f"{key[0]}/{key[1]}")
        lines.append(f"{name:<10} {key[0]:>4}/{key[1]:<2} {regions[0].count():>12} {regions[1].count():>15} "
                     f"{count:>11} {area:>10.3f}")
        if count:
            differing.append(name)
    outside = [name for name in differing if name not in allowed]
    lines.append("")
    lines.append(f"layers that differ: {', '.join(differing) if differing else 'none'}")
    lines.append(f"layers that differ outside {','.join(sorted(allowed))}: {', '.join(outside) if outside else 'none'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        open(args.out, "w").write(text)
    if outside:
        sys.exit("compare_layers: FAIL, a layer that the change must leave alone differs")
    print("compare_layers: PASS")


if __name__ == "__main__":
    main()
