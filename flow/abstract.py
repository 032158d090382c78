import sys

# East pin prefixes and their west partners
PAIRS = [("rpt_out_", "rpt_in_"), ("ring_out_", "ring_in_"), ("scan_out[", "scan_in[")]


def read_layout(path):
    layout = {"pins": {}, "uses": {}}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words:
                continue
            if words[0] == "pin":
                name, use, layer = words[1], words[2], words[3]
                box = tuple(int(value) for value in words[4:8])
                layout["pins"].setdefault(name, set()).add((layer, box))
                layout["uses"][name] = use
            elif words[0] in ("top", "blocked"):
                layout[words[0]] = words[1:]
            else:
                layout[words[0]] = [int(value) for value in words[1:]]
    return layout


def read_lef(path, dbu):
    def box(words):
        return tuple(round(float(value) * dbu) for value in words[1:5])

    macro = {"pins": {}, "uses": {}, "obstructions": [], "size": None}
    pin = None
    in_obstructions = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif words[0] == "PIN":
                pin = words[1].replace("\\", "")
                macro["pins"][pin] = set()
            elif words[0] == "USE" and pin:
                macro["uses"][pin] = words[1]
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
            elif words[0] == "END" and pin and len(words) > 1 and words[1].replace("\\", "") == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin:
                macro["pins"][pin].add((layer, box(words)))
            elif words[0] == "RECT" and in_obstructions:
                macro["obstructions"].append((layer, box(words)))
    return macro


# RECTANGLES
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, hole):
    if not overlaps(box, hole):
        return [box]
    x0, y0, x1, y1 = box
    h0, h1 = max(hole[0], x0), min(hole[2], x1)
    v0, v1 = max(hole[1], y0), min(hole[3], y1)
    pieces = [(x0, y0, x1, v0), (x0, v1, x1, y1), (x0, v0, h0, v1), (h1, v0, x1, v1)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def open_area(width, height, keepout):
    # The outline less the square at the north-west corner
    return [(0, 0, width, height - keepout), (keepout, height - keepout, width, height)]


def gaps(targets, boxes):
    # First point of each target that no box covers, by vertical slabs
    found = []
    for target in targets:
        edges = sorted({target[0], target[2]} | {x for box in boxes for x in (box[0], box[2]) if target[0] < x < target[2]})
        for left, right in zip(edges, edges[1:]):
            spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
            reach = target[1]
            for low, high in spans:
                if low > reach:
                    break
                reach = max(reach, high)
            if reach < target[3]:
                found.append((left, reach))
                break
    return found


# CHECK
def check(lef_path, layout_path):
    layout = read_layout(layout_path)
    dbu = layout["dbu"][0]
    width, height = layout["die"][2], layout["die"][3]
    keepout = layout["keepout"][0]
    blocked = layout["blocked"]
    macro = read_lef(lef_path, dbu)
    faults = []

    if macro["size"] != (width, height):
        faults.append(f"size {macro['size']} differs from the die {width} x {height}")

    # Pins against the layout
    for name in sorted(set(macro["pins"]) | set(layout["pins"])):
        ours, theirs = macro["pins"].get(name, set()), layout["pins"].get(name, set())
        if ours != theirs:
            faults.append(f"pin {name}: abstract {sorted(ours)}, layout {sorted(theirs)}")
    for name, use in layout["uses"].items():
        if name in macro["uses"] and macro["uses"][name] != use:
            faults.append(f"pin {name} is USE {macro['uses'][name]} in the abstract and {use} in the layout")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if macro["uses"].get(name) != use:
            faults.append(f"{name} is not USE {use}")
        if {layer for layer, box in macro["pins"].get(name, ())} != {"M7"}:
            faults.append(f"{name} has shapes off M7 or none")

    # Keep-out free on every layer
    square = (0, height - keepout, keepout, height)
    shapes = [(layer, box, "obstruction") for layer, box in macro["obstructions"]]
    shapes += [(layer, box, name) for name, pins in macro["pins"].items() for layer, box in pins]
    for layer, box, owner in shapes:
        if overlaps(box, square):
            faults.append(f"{owner} on {layer} at {box} lies in the keep-out")
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
            faults.append(f"{owner} on {layer} at {box} leaves the outline")

    # Blocked layers closed, so that no track of the chip passes the block
    for layer in blocked:
        boxes = [box for shape_layer, box, owner in shapes if shape_layer == layer]
        for x, y in gaps(open_area(width, height, keepout), boxes):
            faults.append(f"{layer} is open at ({x / dbu:.3f}, {y / dbu:.3f})")
    for layer in {shape_layer for shape_layer, box in macro["obstructions"]} - set(blocked):
        faults.append(f"obstruction on {layer}, which the chip must keep free")

    # East pins at their west partners' offsets and layers
    pairs = 0
    for name in sorted(macro["pins"]):
        for east, west in PAIRS:
            if not name.startswith(east):
                continue
            partner = west + name[len(east):]
            if partner not in macro["pins"]:
                faults.append(f"{name} has no partner {partner}")
                continue
            mirrored = {(layer, (width - box[2], box[1], width - box[0], box[3])) for layer, box in macro["pins"][partner]}
            at_edges = all(box[2] == width for layer, box in macro["pins"][name])
            if mirrored != macro["pins"][name] or not at_edges:
                faults.append(f"{name} {sorted(macro['pins'][name])} is not at the offset of {partner} {sorted(macro['pins'][partner])}")
            pairs += 1
    for name in macro["pins"]:
        for east, west in PAIRS:
            if name.startswith(west) and east + name[len(west):] not in macro["pins"]:
                faults.append(f"{name} has no partner {east + name[len(west):]}")

    print(f"abstract: {len(macro['pins'])} pins, {pairs} east and west pairs, "
          f"{len(macro['obstructions'])} obstructions on {' '.join(blocked)}")
    for fault in faults[:20]:
        print(f"abstract: {fault}")
    if faults:
        print(f"abstract: FAIL: {len(faults)} faults in {lef_path}")
        return 1
    print("abstract: PASS")
    return 0


# WRITE
def write(raw_path, layout_path, out_path):
    # The writer's own obstructions give way to whole blocked layers, with holes only for the pins,
    # the M7 supply straps among them, and the keep-out
    layout = read_layout(layout_path)
    dbu = layout["dbu"][0]
    width, height = layout["die"][2], layout["die"][3]
    keepout = layout["keepout"][0]

    with open(raw_path) as lef:
        lines = lef.readlines()
    marks = [line.strip() for line in lines]
    if "OBS" in marks:
        start = marks.index("OBS")
        end = marks.index("END", start) + 1
    else:
        start = end = len(marks) - marks[::-1].index(f"END {layout['top'][0]}") - 1
    digits = len(str(dbu)) - 1

    obstructions = ["  OBS\n"]
    for layer in layout["blocked"]:
        boxes = open_area(width, height, keepout)
        holes = sorted(hole for pins in layout["pins"].values() for pin_layer, hole in pins if pin_layer == layer)
        for hole in holes:
            boxes = [piece for box in boxes for piece in subtract(box, hole)]
        obstructions.append(f"    LAYER {layer} ;\n")
        for box in sorted(boxes, key=lambda box: (box[1], box[0])):
            values = " ".join(f"{value / dbu:.{digits}f}" for value in box)
            obstructions.append(f"      RECT {values} ;\n")
    obstructions.append("  END\n")

    with open(out_path, "w") as lef:
        lef.writelines(lines[:start] + obstructions + lines[end:])
    return check(out_path, layout_path)


# The layout's pins come from the list that flow/views.tcl writes, in database units
if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "write":
        sys.exit(write(*sys.argv[2:]))
    if len(sys.argv) == 4 and sys.argv[1] == "check":
        sys.exit(check(*sys.argv[2:]))
    sys.exit("usage: abstract.py write RAW_LEF LAYOUT_PINS OUT_LEF | check LEF LAYOUT_PINS")
