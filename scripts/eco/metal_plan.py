#!/usr/bin/env python3
"""Plan of a metal-only change: taps found by function, logic mapped onto spare cells.

The change is a Python file (eco/metal_change.py) that defines its taps on the registers and ports
of the layout's netlist, and its logic as expressions over them. Taps are found by simulating the
netlist on drawn vectors. Each group's logic is mapped by Yosys onto the cell kinds of the spare
islands, and each mapped cell is given a spare of its kind near its neighbours. The plan is then
simulated on fresh vectors against the expressions before any layout is touched.
"""

import argparse
import importlib.util
import math
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import Netlist, clean, kit_liberty  # noqa: E402

# SPARE KINDS
# Yosys maps each group onto its simple gate types. Each type is taken by a spare master, with spare
# inputs tied low or joined to another input, so that a four-input cell serves as a smaller one.
KINDS = {
    "$_NOT_":  (("INVx2_ASAP7_75t_R", "INVx1_ASAP7_75t_R"), {"A": "A"}, {}),
    "$_NAND_": (("NAND2x1_ASAP7_75t_R",), {"A": "A", "B": "B"}, {}),
    "$_NOR_":  (("NOR2x1_ASAP7_75t_R",), {"A": "A", "B": "B"}, {}),
    "$_XOR_":  (("XOR2x1_ASAP7_75t_R",), {"A": "A", "B": "B"}, {}),
    "$_AND_":  (("AO22x1_ASAP7_75t_R",), {"A": "A1", "B": "A2"}, {"B1": 0, "B2": 0}),
    "$_OR_":   (("AO22x1_ASAP7_75t_R",), {"A": "A1", "B": "B1"}, {"A2": "A1", "B2": "B1"}),
    "$_AOI3_": (("AOI22x1_ASAP7_75t_R",), {"A": "A1", "B": "A2", "C": "B1"}, {"B2": "B1"}),
    "$_OAI3_": (("OAI22x1_ASAP7_75t_R",), {"A": "A1", "B": "A2", "C": "B1"}, {"B2": "B1"}),
    "$_AOI4_": (("AOI22x1_ASAP7_75t_R",), {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}, {}),
    "$_OAI4_": (("OAI22x1_ASAP7_75t_R",), {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}, {}),
}
# AND and OR would take an island's one AO22, which the ring needs, so they are left out
GATE_TYPES = "NAND,NOR,XOR,AOI3,OAI3,AOI4,OAI4"
FLOP_MASTER = "DFFHQNx1_ASAP7_75t_R"
ONE_REACH = 15.0                              # um from a gate to a shared constant 1
IDENTIFIER = re.compile(r"[A-Za-z_][\w.$\[\]/]*")


def load_change(path):
    spec = importlib.util.spec_from_file_location("change", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_spares(path):
    """Spare cells by island, with their places in um."""
    spares = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("# islands"):
            break
        fields = line.split()
        if len(fields) == 6 and fields[0].isdigit():
            spares.append({"island": int(fields[0]), "name": fields[1], "master": fields[2],
                           "x": float(fields[3]), "y": float(fields[4])})
    if not spares:
        sys.exit("metal_plan: no spare cells read")
    return spares


def read_places(def_path):
    """Lower-left corner of every placed cell in um, from the DEF."""
    places = {}
    units = 1000.0
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units,
                                                                int(match.group(4)) / units)
    return places


def names_in(expression):
    return sorted(set(IDENTIFIER.findall(expression)) - {"OLD"})


def verilog_name(name):
    return re.sub(r"\W", "_", name)


# TAPS
def find_taps(netlist, change, seed, vectors):
    rng = random.Random(seed)
    states, drawn = change.stimulus(rng, vectors)
    mask = (1 << vectors) - 1
    inputs = {port: rng.getrandbits(vectors) for port in netlist.ports}
    values = netlist.simulate(vectors, states, inputs, seed + 1)
    registers = {}
    for name in netlist.cells:
        if netlist.sequential(name):
            registers[netlist.register(name)] = name

    def state(name):
        if name in inputs:
            return inputs[name]
        if name in states:
            return states[name]
        flop = registers.get(name)
        if flop is None:
            raise KeyError(f"no register or port {name}")
        pins = netlist.cells[flop][1]
        return values[pins["QN"]] ^ mask if "QN" in pins else values[pins["Q"]]

    wanted = change.taps(state, drawn, vectors)
    by_value = defaultdict(list)
    spare_nets = {net for name, (_, pins) in netlist.cells.items() if name.startswith("spare_") for net in pins.values()}
    for net, value in values.items():
        if net in netlist.driver and net not in spare_nets:
            by_value[value].append(net)
    found = {}
    for tap, value in wanted.items():
        if value in (0, mask):
            sys.exit(f"metal_plan: tap {tap} is constant on the drawn vectors")
        found[tap] = {"positive": sorted(by_value.get(value, [])), "negative": sorted(by_value.get(value ^ mask, []))}
        if not found[tap]["positive"] and not found[tap]["negative"]:
            sys.exit(f"metal_plan: no net of the layout is tap {tap}")
    return found


# MAPPING
def group_verilog(group, outputs, taps, flops):
    """One module a group. A tap that the layout has only inverted comes in as NAME_n."""
    used = sorted({name for expression in outputs.values() for name in names_in(expression)})
    ports, body, inputs = [], [], {}
    for name in used:
        if name in taps:
            if taps[name]["positive"]:
                inputs[name] = (name, False)
            else:
                inputs[name] = (name + "_n", True)
        elif name.endswith(".QN") and name[:-3] in flops:
            inputs[name] = (name, False)
        else:
            inputs[name] = (name, False)
    for index, (output, expression) in enumerate(outputs.items()):
        text = expression
        if "OLD" in expression:
            inputs[f"OLD{index}"] = (f"OLD{index}", False)
            text = re.sub(r"\bOLD\b", f"OLD{index}", text)
        for name in sorted(inputs, key=len, reverse=True):
            if name.startswith("OLD"):
                continue
            port, inverted = inputs[name]
            text = re.sub(r"(?<![\w.\[\]$])" + re.escape(name) + r"(?![\w.\[\]$])",
                          ("~" if inverted else "") + verilog_name(port), text)
        body.append(f"  assign out{index} = {text};")
        ports.append(f"output out{index}")
    ports = [f"input {verilog_name(port)}" for port, _ in sorted(set(inputs.values()))] + ports
    text = f"module {group} (\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(body) + "\nendmodule\n"
    return text, inputs


def map_group(work, group, text):
    source = work / f"{group}.v"
    mapped = work / f"{group}_mapped.v"
    source.write_text(text)
    script = (f"read_verilog {source}; synth -flatten -top {group}; abc -g {GATE_TYPES}; "
              f"opt_clean -purge; write_verilog -noattr -noexpr {mapped}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    (work / f"{group}_yosys.txt").write_text(result.stdout + result.stderr)
    if result.returncode:
        sys.exit(f"metal_plan: mapping of {group} failed, see {group}_yosys.txt")
    cells = []
    assigns = {}
    mapped_text = mapped.read_text()
    for match in re.finditer(r"^\s*\\?(\$_\w+_)\s+(\S+)\s*\((.*?)\);", mapped_text, re.S | re.M):
        kind = match.group(1)
        if kind not in KINDS:
            sys.exit(f"metal_plan: {group} maps to {kind}, which no spare takes")
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        cells.append({"kind": kind, "pins": pins})
    for match in re.finditer(r"assign\s+(\S+)\s*=\s*(\S+);", mapped_text):
        assigns[clean(match.group(1))] = clean(match.group(2))
    return cells, assigns


# PLACING
def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def symbolic(group, outputs, inputs, cells, taps, change):
    """Mapped cells with their pins as symbols: tap, flop output, old net, output, tie or local."""
    by_port = {verilog_name(port): (name, inverted) for name, (port, inverted) in inputs.items()}
    result = []
    bypass = {}
    for cell in cells:
        if cell["kind"] == "$_NOT_":
            source = by_port.get(cell["pins"]["A"])
            if source and source[0] in taps:
                other = "positive" if source[1] else "negative"
                if taps[source[0]][other]:
                    bypass[cell["pins"]["Y"]] = ("tap", source[0], other)
    for cell in cells:
        if cell["kind"] == "$_NOT_" and cell["pins"]["Y"] in bypass:
            continue
        masters, pin_map, tied = KINDS[cell["kind"]]
        pins = {}
        for gate_pin, net in cell["pins"].items():
            pin = "Y" if gate_pin == "Y" else pin_map[gate_pin]
            if net in bypass:
                pins[pin] = bypass[net]
            elif re.fullmatch(r"out\d+", net) or re.fullmatch(r"OLD\d+", net):
                pins[pin] = ("out" if net.startswith("out") else "old", int(re.sub(r"\D", "", net)))
            elif net in by_port:
                name, inverted = by_port[net]
                if name in change.TIES:
                    pins[pin] = ("tie", change.TIES[name])
                elif name.endswith(".QN"):
                    pins[pin] = ("flop", name[:-3])
                else:
                    pins[pin] = ("tap", name, "negative" if inverted else "positive")
            else:
                pins[pin] = ("local", net)
        for pin, level in tied.items():
            pins[pin] = pins[level] if isinstance(level, str) else ("tie", level)
        result.append({"masters": masters, "kind": cell["kind"].strip("$_"), "pins": pins})
    return result


def explicit(group, outputs, cells, taps, change):
    """Cells that the change maps itself: signals as in its expressions, ~NAME for an inverted tap."""
    index_of = {output: index for index, output in enumerate(outputs)}
    result = []
    for master, connections in cells:
        pins = {}
        for pin, signal in connections.items():
            if signal in ("TIE0", "TIE1"):
                pins[pin] = ("tie", int(signal[-1]))
            elif signal.startswith("SAME:"):
                pins[pin] = ("same", signal[5:])
            elif signal in change.TIES:
                pins[pin] = ("tie", change.TIES[signal])
            elif signal.startswith("OLD:"):
                pins[pin] = ("old", index_of[signal[4:]])
            elif signal in index_of:
                pins[pin] = ("out", index_of[signal])
            elif signal.startswith("@"):
                pins[pin] = ("local", signal[1:])
            elif signal.endswith(".QN"):
                pins[pin] = ("flop", signal[:-3])
            else:
                name = signal.lstrip("~")
                polarity = "negative" if signal.startswith("~") else "positive"
                if name not in taps or not taps[name][polarity]:
                    sys.exit(f"metal_plan: {group} needs tap {signal}, which the layout lacks")
                pins[pin] = ("tap", name, polarity)
        result.append({"masters": tuple(master.split("|")), "kind": master.split("_")[0], "pins": pins})
    return result


def check_plan(netlist, change, plan, groups, seed, log):
    """The layout's netlist with the plan applied, simulated on fresh vectors: every changed D pin
    must equal its expression, and no other net may change."""
    vectors = 1024
    mask = (1 << vectors) - 1
    before = Netlist.__new__(Netlist)
    before.__dict__.update(netlist.__dict__)
    after = Netlist.__new__(Netlist)
    after.__dict__.update(netlist.__dict__)
    after.cells = {name: (master, dict(pins)) for name, (master, pins) in netlist.cells.items()}
    for instance, pin, net in plan:
        after.cells[instance][1][pin] = net
    after.driver = {}
    after.loads = defaultdict(list)
    for name, (master, pins) in after.cells.items():
        for pin, net in pins.items():
            if after.liberty.direction(master, pin) == "output":
                after.driver[net] = (name, pin)
            else:
                after.loads[net].append((name, pin))
    rng = random.Random(seed)
    states, drawn = change.stimulus(rng, vectors, apart=True)
    inputs = {port: rng.getrandbits(vectors) for port in netlist.ports}
    values = after.simulate(vectors, states, inputs, seed + 1)
    old_values = before.simulate(vectors, states, inputs, seed + 1)
    registers = {netlist.register(name): name for name in netlist.cells if netlist.sequential(name)}

    def state(name):
        if name in inputs:
            return inputs[name]
        if name in states:
            return states[name]
        pins = netlist.cells[registers[name]][1]
        return old_values[pins["QN"]] ^ mask if "QN" in pins else old_values[pins["Q"]]

    reference = change.taps(state, drawn, vectors)
    failures = 0
    for group, (outputs, _, _) in groups.items():
        for output, expression in outputs.items():
            if "/" in output:
                instance, pin = output.split("/")
                net = after.cells[instance][1][pin]
                old = netlist.cells[instance][1][pin]
            else:
                net, old = f"eco_{output}_d", None
            environment = dict(reference)
            environment.update({name: mask if value else 0 for name, value in change.TIES.items()})
            for flop in change.FLOPS:
                environment[f"{flop}_QN"] = values[f"eco_{flop}_qn"]
            if old:
                environment["OLD"] = old_values[old]
            text = re.sub(r"\b(\w+)\.QN\b", r"\1_QN", expression)
            want = eval(text, {}, environment) & mask
            if values[net] != want:
                failures += 1
                log.append(f"check: {output} differs from its expression")
    changed = [net for net, value in old_values.items() if net in values and values[net] != value
               and not net.startswith(("spare_", "eco_"))]
    for net in changed:
        failures += 1
        log.append(f"check: layout net {net} changed")
    if failures:
        print("\n".join(log))
        sys.exit(f"metal_plan: the plan fails its own check ({failures} differences)")
    log.append(f"check: every changed D pin equals its expression on {vectors} vectors; no layout net changed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change")
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("spares")
    parser.add_argument("out")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--seed", type=int, default=14)
    args = parser.parse_args()

    change = load_change(args.change)
    work = Path(args.out).parent / "plan"
    work.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(args.netlist, kit_liberty(args.flow_home))
    places = read_places(args.def_file)
    spares = read_spares(args.spares)
    log = []

    taps = find_taps(netlist, change, args.seed, change.VECTORS)
    with open(work / "taps.txt", "w") as handle:
        for tap, nets in taps.items():
            log.append(f"tap {tap}: {len(nets['positive'])} nets, {len(nets['negative'])} inverted")
            handle.write(f"{tap} positive {' '.join(nets['positive'])}\n")
            handle.write(f"{tap} negative {' '.join(nets['negative'])}\n")

    def driver_place(net):
        return places[netlist.driver[net][0]]

    def clock_of(instance):
        net = netlist.cells[instance][1]["CLK"]
        while net in netlist.driver:
            cell, _ = netlist.driver[net]
            master, pins = netlist.cells[cell]
            if not master.startswith(("BUF", "INV", "CKINV")):
                return None
            net = pins["A"]
        return net

    free = defaultdict(list)
    ties = defaultdict(dict)
    for spare in spares:
        if spare["master"] == FLOP_MASTER:
            spare["clock"] = clock_of(spare["name"])
            free[(FLOP_MASTER, spare["clock"])].append(spare)
            continue
        free[spare["master"]].append(spare)
        if spare["master"].startswith("TIELO"):
            ties[spare["island"]][0] = spare
        elif spare["master"].startswith("TIEHI"):
            ties[spare["island"]][1] = spare

    def take(masters, near):
        choices = [spare for master in masters for spare in free[master]]
        if not choices:
            sys.exit(f"metal_plan: no spare {masters} left")
        best = min(choices, key=lambda spare: distance((spare["x"], spare["y"]), near))
        for master in masters:
            if best in free[master]:
                free[master].remove(best)
        return best

    def mean(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # GROUPS
    groups = {}
    flop_cells = {}
    explicit_cells = getattr(change, "CELLS", {})
    for group, outputs in change.GROUPS.items():
        text, inputs = group_verilog(group, outputs, taps, change.FLOPS)
        if group in explicit_cells:
            cells = explicit(group, outputs, explicit_cells[group], taps, change)
        else:
            mapped, assigns = map_group(work, group, text)
            if assigns:
                sys.exit(f"metal_plan: {group} has outputs that are plain wires: {assigns}")
            cells = symbolic(group, outputs, inputs, mapped, taps, change)
        points = []
        for output in outputs:
            if "/" in output:
                points.append(places[output.split("/")[0]])
        for cell in cells:
            for signal in cell["pins"].values():
                if signal[0] == "tap" and len(taps[signal[1]][signal[2]]) == 1:
                    points.append(driver_place(taps[signal[1]][signal[2]][0]))
        anchor = mean(points)
        groups[group] = (outputs, cells, anchor)
        log.append(f"group {group}: anchor {anchor[0]:.1f} {anchor[1]:.1f} um, {len(cells)} cells")
        for output in outputs:
            if output in change.FLOPS:
                flop_cells[output] = take(((FLOP_MASTER, change.FLOPS[output][0]),), anchor)

    # PLACES
    # Each cell goes to the free spare of its kind nearest to the middle of its group's anchor and
    # its placed neighbours, in two rounds
    plan = []
    used = []
    tie_high_used = set()

    # A constant 1 is a spare inverter on its island's tie-low net, shared by the gates within reach.
    # The islands' TIEHI cells are left alone, since a cell that gets its first connection counts as
    # added in the frozen comparison.
    ones = []

    def tie_net(spare, level):
        if level == 0:
            return f"spare_{spare['island']}_tie_lo"
        place = (spare["x"], spare["y"])
        for net, where_one in ones:
            if distance(where_one, place) <= ONE_REACH:
                return net
        inverter = take(("INVx1_ASAP7_75t_R", "INVx2_ASAP7_75t_R"), place)
        net = f"eco_one_{inverter['island']}_{len(ones)}"
        ones.append((net, (inverter["x"], inverter["y"])))
        plan.append((inverter["name"], "A", f"spare_{inverter['island']}_tie_lo"))
        plan.append((inverter["name"], "Y", net))
        used.append(("tie", inverter, "ONE", ""))
        return net

    for group, (outputs, cells, anchor) in groups.items():
        where = {}
        for _ in (0, 1):
            for index, cell in enumerate(cells):
                points = [(where[other]["x"], where[other]["y"]) for other in where if other != index
                          and {s for s in cell["pins"].values() if s[0] == "local"}
                          & {s for s in cells[other]["pins"].values() if s[0] == "local"}]
                for signal in cell["pins"].values():
                    if signal[0] == "flop" and signal[1] in flop_cells:
                        points.append((flop_cells[signal[1]]["x"], flop_cells[signal[1]]["y"]))
                    elif signal[0] in ("out", "old") and "/" in list(outputs)[signal[1]]:
                        instance, flop_pin = list(outputs)[signal[1]].split("/")
                        points.append(places[instance] if signal[0] == "out"
                                      else driver_place(netlist.cells[instance][1][flop_pin]))
                    elif signal[0] == "tap":
                        points.append(driver_place(min(taps[signal[1]][signal[2]],
                                                       key=lambda n: distance(driver_place(n), anchor))))
                near = mean([anchor, mean(points)]) if points else anchor
                if index in where:
                    free[where[index]["master"]].append(where[index])
                where[index] = take(cell["masters"], near)

        for index, cell in enumerate(cells):
            spare = where[index]
            used.append((group, spare, cell["kind"], ""))
            for pin, signal in sorted(cell["pins"].items()):
                if signal[0] == "same":
                    signal = cell["pins"][signal[1]]
                kind = signal[0]
                if kind == "out":
                    output = list(outputs)[signal[1]]
                    net = f"eco_{verilog_name(output.split('/')[0])}_d"
                elif kind == "old":
                    instance, flop_pin = list(outputs)[signal[1]].split("/")
                    net = netlist.cells[instance][1][flop_pin]
                elif kind == "tie":
                    net = tie_net(spare, signal[1])
                elif kind == "flop":
                    net = f"eco_{signal[1]}_qn"
                elif kind == "local":
                    net = f"eco_{group}_{verilog_name(signal[1])}"
                else:
                    net = min(taps[signal[1]][signal[2]],
                              key=lambda n: distance(driver_place(n), (spare["x"], spare["y"])))
                plan.append((spare["name"], pin, net))
        for output in outputs:
            if "/" in output:
                instance, pin = output.split("/")
                plan.append((instance, pin, f"eco_{verilog_name(instance)}_d"))

    for flop, spare in flop_cells.items():
        used.append((next(g for g, (outs, _, _) in groups.items() if flop in outs), spare, "FLOP", flop))
        plan.append((spare["name"], "D", f"eco_{flop}_d"))
        plan.append((spare["name"], "QN", f"eco_{flop}_qn"))

    check_plan(netlist, change, plan, groups, args.seed + 100, log)

    with open(args.out, "w") as handle:
        for instance, pin, net in plan:
            handle.write(f"connect {instance} {pin} {net}\n")
        for group, spare, kind, role in used:
            handle.write(f"use {group} {spare['island']} {spare['name']} {spare['master']} {kind} {role}\n")
        for flop, (clock, register) in change.FLOPS.items():
            handle.write(f"flop {flop_cells[flop]['name']} {clock} {register}\n")
    (work / "log.txt").write_text("\n".join(log) + "\n")
    print("\n".join(log))
    print(f"plan: {len(used)} spare cells, {len(plan)} connections")


if __name__ == "__main__":
    main()
