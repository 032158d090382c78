#!/usr/bin/env python3
"""Gate netlist of a layout and the kit's cell functions, for a metal-only change."""

import gzip
import random
import re
from collections import defaultdict
from pathlib import Path

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
SEQUENTIAL = ("DFF", "SDFH", "ICG", "DHL", "DLL")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def compile_function(function):
    """A Liberty function as a Python function of pin values; the caller masks the result."""
    text = function.strip()
    if text in ("0", "1"):
        value = int(text)
        return lambda values: -value
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return eval("lambda v: " + text)


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty block")


class Liberty:
    """Pin directions and output functions of every cell in some Liberty files."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                if match.group(1) in self.cells:
                    continue
                body = block(text, match.end() - 1)
                pins = {}
                for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                    pin_body = block(body, pin.end() - 1)
                    direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                          function.group(1) if function else None)
                self.cells[match.group(1)] = pins

    def direction(self, master, pin):
        return self.cells[master].get(pin, ("input", None))[0]


class Netlist:
    """Cells of a flat netlist, with each net's driver and loads. Cells that no Liberty file
    describes (the macros) drive nets that count as free inputs."""

    def __init__(self, path, liberty):
        text = Path(path).read_text()
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        self.ports = [clean(port) for port in header.group(1).replace("\n", " ").split(",") if port.strip()]
        body = text[header.end():]
        self.liberty = liberty
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in CELL.finditer(body):
            master, name = match.group(1), clean(match.group(2))
            if master not in liberty.cells:
                continue
            pins = {pin: clean(net) for pin, net in PIN.findall(match.group(3)) if net.strip()}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if liberty.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        return self.cells[name][0].startswith(SEQUENTIAL)

    def register(self, name):
        """The RTL register bit that a flop holds, from its name."""
        return name.split("$")[0]

    def simulate(self, vectors, states, inputs, seed):
        """Values of every net over many vectors, one bit of an integer each. A flop's state is
        the value on its D pin: states gives it by register bit, others are random. Macro outputs
        and inputs missing from the inputs dictionary are random too."""
        rng = random.Random(seed)
        mask = (1 << vectors) - 1
        values = {}
        for name, (master, pins) in self.cells.items():
            if not self.sequential(name):
                continue
            state = states.get(self.register(name))
            if state is None:
                state = rng.getrandbits(vectors)
            for pin, net in pins.items():
                if pin == "QN":
                    values[net] = state ^ mask
                elif pin == "Q":
                    values[net] = state
                elif self.liberty.direction(master, pin) == "output":
                    values[net] = rng.getrandbits(vectors)
        for port in self.ports:
            values.setdefault(port, inputs[port] if port in inputs else rng.getrandbits(vectors))
        functions = {}
        waiting = defaultdict(list)
        missing = {}
        ready = []
        for name, (master, pins) in self.cells.items():
            if self.sequential(name):
                continue
            count = 0
            for pin, net in pins.items():
                if self.liberty.direction(master, pin) == "output" or net in values:
                    continue
                if net not in self.driver:
                    values[net] = rng.getrandbits(vectors)
                    continue
                waiting[net].append(name)
                count += 1
            missing[name] = count
            if count == 0:
                ready.append(name)
        while ready:
            name = ready.pop()
            master, pins = self.cells[name]
            inputs_now = {pin: values[net] for pin, net in pins.items()
                          if self.liberty.direction(master, pin) != "output"}
            for pin, net in pins.items():
                if self.liberty.direction(master, pin) != "output":
                    continue
                key = (master, pin)
                if key not in functions:
                    function = self.liberty.cells[master][pin][1]
                    functions[key] = compile_function(function) if function else None
                function = functions[key]
                values[net] = function(inputs_now) & mask if function else rng.getrandbits(vectors)
                for load in waiting.pop(net, []):
                    missing[load] -= 1
                    if missing[load] == 0:
                        ready.append(load)
        stuck = [name for name, count in missing.items() if count]
        if stuck:
            raise RuntimeError(f"{len(stuck)} cells are in a combinational loop or undriven, first {stuck[0]}")
        return values


def kit_liberty(flow_home):
    """The kit's typical Liberty files of every threshold voltage, without the SRAM and fake cells."""
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    paths = sorted(path for path in folder.glob("asap7sc7p5t_*_TT_nldm_*.lib*")
                   if "SRAM" not in path.name and "FAKE" not in path.name)
    return Liberty(paths)
