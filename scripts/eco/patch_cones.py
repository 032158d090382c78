#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of the same design.

Registers are matched by name. A register of the new netlist is changed when it is new, or when the
logic cone in front of its D or clock pin differs from the old one. The cones of the changed
registers are written out cell by cell; a cone net whose logic equals a net of the old netlist is
taken from the layout under its old name instead of being built again.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "L", "H", "rd_out", "rdata_out"}
CELL_FUNCTION = re.compile(r"^(.+?)x(?:p?\d+)(?:p\d+)?f?_ASAP7_75t_(?:R|L|SL)$")


class Netlist:
    def __init__(self, path):
        self.cells = {}      # instance -> (master, {pin: [nets]})
        self.ports = set()
        self.driver = {}     # net -> (instance, pin, bit)
        self.read(path)

    def read(self, path):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for kind, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[[^\]]*\])?\s*([^;]*);", body, re.M):
            for name in names.split(","):
                self.ports.add(name.strip())
        statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);\s*$", re.M | re.S)
        for master, name, connections in statement.findall(body):
            if master in ("input", "output", "inout", "wire", "module", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
                pins[pin] = self.nets_of(expression)
            self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                for bit, net in enumerate(reversed(nets)):
                    if net is not None:
                        self.driver[net] = (name, pin, bit)

    @staticmethod
    def nets_of(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = [part.strip() for part in expression[1:-1].split(",")]
        else:
            parts = [expression]
        nets = []
        for part in parts:
            if part == "" or re.match(r"^\d+'[bh]", part):
                nets.append(None if part == "" else part)
                continue
            nets.append(part[1:] if part.startswith("\\") else part)
        return nets

    def is_register(self, name):
        master, pins = self.cells[name]
        return "CLK" in pins and ("D" in pins or "SETN" in pins or "RESETN" in pins) and "GCLK" not in pins

    def is_leaf_cell(self, name):
        master, pins = self.cells[name]
        return self.is_register(name) or CELL_FUNCTION.match(master) is None or "GCLK" in pins \
            or not name.startswith("_")


def function_of(master):
    match = CELL_FUNCTION.match(master)
    return match.group(1) if match else master


def read_functions(liberty_files):
    """Boolean function of every output pin of the kit's combinational cells, as Python text."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            cell = match.group(1)
            stop = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():stop]
            for pin, function in re.findall(
                    r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*output\s*;[^{}]*?'
                    r'\bfunction\s*:\s*"([^"]*)"', body, re.S):
                expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions.setdefault(function_of(cell), {})[pin] = expression
    return functions


class Values:
    """Random simulation of the combinational logic between registers, ports and macros.

    Every leaf gets random words keyed by its name, so that two netlists of one design give equal
    words to equal logic, whatever its structure. A third of the bits are unbiased, a third are 1
    with probability 1/8 and a third 7/8, so that wide AND and OR terms (a saturation test, say) see
    both values too."""

    SECTION = 1024
    WIDTH = 3 * SECTION

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.mask = (1 << self.WIDTH) - 1

    def random_bits(self, key):
        digest = b"".join(hashlib.sha256(f"{key}/{k}".encode()).digest() for k in range(self.SECTION // 256))
        return int.from_bytes(digest, "big")

    def leaf_word(self, key):
        fair = self.random_bits(key + "/fair")
        draws = [self.random_bits(f"{key}/draw{k}") for k in range(6)]
        rare = draws[0] & draws[1] & draws[2]
        common = draws[3] | draws[4] | draws[5]
        return fair | rare << self.SECTION | common << 2 * self.SECTION

    def informative(self, word):
        """Whether every section of a word holds both values in at least 1/64 of its bits."""
        section_mask = (1 << self.SECTION) - 1
        for index in range(3):
            ones = bin((word >> index * self.SECTION) & section_mask).count("1")
            if min(ones, self.SECTION - ones) < self.SECTION // 64:
                return False
        return True

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf, inputs = self.expand(current)
            if leaf is not None:
                if leaf.startswith("const:"):
                    self.memo[current] = self.mask if leaf.endswith("1") else 0
                else:
                    self.memo[current] = self.leaf_word(leaf)
                stack.pop()
                continue
            pending = [child for _, child in inputs if child not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            name, pin, _ = self.netlist.driver[current]
            master = self.netlist.cells[name][0]
            expression = self.functions[function_of(master)][pin]
            scope = {input_pin: self.memo[child] for input_pin, child in inputs}
            self.memo[current] = eval(expression, {}, scope) & self.mask
            stack.pop()
        return self.memo[net]

    def expand(self, net):
        if net is None:
            return "open", []
        if re.match(r"^\d+'[bh]", net):
            return "const:" + net[-1], []
        if net not in self.netlist.driver:
            return ("port:" + net if net in self.netlist.ports else "undriven:" + net), []
        name, pin, bit = self.netlist.driver[net]
        master, pins = self.netlist.cells[name]
        if self.netlist.is_leaf_cell(name) or function_of(master) not in self.functions:
            return f"cell:{name}/{pin}/{bit}", []
        inputs = [(p, nets[0]) for p, nets in pins.items() if p not in OUTPUT_PINS]
        return None, inputs


def register_signature(netlist, values, name):
    master, pins = netlist.cells[name]
    parts = [function_of(master)]
    for pin in sorted(pins):
        if pin in OUTPUT_PINS:
            continue
        parts.append(f"{pin}={values.of(pins[pin][0]):x}")
    return "|".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="synthesized netlist of the layout's RTL")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("layout_nets", help="net names of the layout, one a line")
    parser.add_argument("out", help="patch file for the layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files")
    parser.add_argument("--modules", nargs="+", required=True,
                        help="instance prefixes that the patch may change")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    layout_nets = set(line.strip() for line in open(args.layout_nets) if line.strip())
    functions = read_functions(args.liberty)
    old_signatures = Values(old, functions)
    new_signatures = Values(new, functions)

    # REGISTERS
    old_registers = {name for name in old.cells if old.is_register(name)}
    new_registers = {name for name in new.cells if new.is_register(name)}
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    changed = sorted(name for name in new_registers & old_registers
                     if register_signature(old, old_signatures, name)
                     != register_signature(new, new_signatures, name))
    if removed:
        sys.exit(f"patch removes registers, which this script does not handle: {removed[:5]}")
    outside = [name for name in added + changed if not name.startswith(tuple(args.modules))]
    if outside:
        sys.exit(f"{len(outside)} changed registers lie outside {args.modules}: {outside[:5]}")

    # OLD NETS BY SIGNATURE
    # Only nets that the layout still has under their synthesized name can stand in
    # A word that is nearly constant says too little to stand for a net, so such nets are built anew
    reusable = {}
    for net in old.driver:
        if net in layout_nets and not old.is_register(old.driver[net][0]):
            word = old_signatures.of(net)
            if old_signatures.informative(word):
                reusable.setdefault(word, net)

    # CONES
    cells = {}
    net_names = {}
    reused = Counter()

    def reference(net):
        if net in net_names:
            return net_names[net]
        signature = new_signatures.of(net)
        leaf, inputs = new_signatures.expand(net)
        if leaf is not None:
            kind, _, rest = leaf.partition(":")
            if kind == "cell":
                name, pin, bit = rest.rsplit("/", 2)
                master, pins = new.cells[name]
                width = len(pins[pin])
                bus = f"[{bit}]" if width > 1 else ""
                if name in added:
                    result = f"new:{name}/{pin}{bus}"
                elif name in old.cells:
                    result = f"pin:{name}/{pin}{bus}"
                else:
                    sys.exit(f"leaf {name} is in neither the old netlist nor the patch")
            elif kind in ("port", "const"):
                result = leaf
            else:
                sys.exit(f"cone reaches {leaf}")
        elif signature in reusable:
            result = "net:" + reusable[signature]
            reused[result] += 1
        elif function_of(new.cells[new.driver[net][0]][0]) == "BUF":
            result = reference(inputs[0][1])
        else:
            name = new.driver[net][0]
            result = f"new:eco_net_{len(net_names)}"
            net_names[net] = result
            master, pins = new.cells[name]
            connections = {}
            for pin, nets in pins.items():
                connections[pin] = result if pin in OUTPUT_PINS else reference(nets[0])
            cells[name] = (master, connections)
            return result
        net_names[net] = result
        return result

    sys.setrecursionlimit(100000)
    added = set(added)
    registers = []
    for name in sorted(added) + changed:
        master, pins = new.cells[name]
        connections = {}
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                connections[pin] = f"new:{name}/{pin}" if name in added else f"pin:{name}/{pin}"
            else:
                connections[pin] = reference(nets[0])
        registers.append((name, "added" if name in added else "changed", master, connections))

    with open(args.out, "w") as channel:
        for name, state, master, connections in registers:
            pins = " ".join(f"{pin}={value}" for pin, value in sorted(connections.items()))
            channel.write(f"register {state} {name} {master} {pins}\n")
        for name, (master, connections) in cells.items():
            pins = " ".join(f"{pin}={value}" for pin, value in sorted(connections.items()))
            channel.write(f"cell {name} {master} {pins}\n")

    print(f"registers: {len(added)} added, {len(changed)} changed")
    for name in changed:
        print(f"  changed {name}")
    print(f"cells to build: {len(cells)}")
    print(f"layout nets reused: {len(reused)}")
    for master, count in Counter(function_of(m) for m, _ in cells.values()).most_common():
        print(f"  {master} {count}")


if __name__ == "__main__":
    main()
