#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK = "clk"
CORE_RESET = "core_rst_n"
EXCLUDED_MODULES = {"ullapool_config_core", "ullapool_ring", "ullapool_reset_sync"}
RESET_NAME = re.compile(r"^\w*rst_n$")
CONSTANT_NAME = re.compile(r"^[A-Z][A-Z0-9_]*$")


def fail(message):
    print(f"activity: FAIL: {message}")
    sys.exit(1)


# SRAMS
# Each macro's pins and the condition under which its reader takes the returned word at the next
# edge. Channel-buffer words go on to the lanes one edge later (taken). A term is
# (signal, bit, value, label), with bit None for the whole signal.
def channel_buffer(memory):
    return {
        "path": f"u_channel_buffer.g_memory[{memory}].u_sram",
        "ports": {"rw": ("u_macro.ce_in", "u_macro.we_in")},
        "used": [[("u_channel_buffer.read_returning", None, "1", None),
                  ("u_channel_buffer.read_buffer", None, "1" if memory >= 2 else "0", None)]],
        "taken": [[("u_matrix_array.capture_a", None, "nonzero", None)],
                  [("u_matrix_array.capture_b", None, "nonzero", None)]],
    }


def coef_store(bank):
    return {
        "path": f"u_coef_store.g_bank[{bank}].u_sram",
        "ports": {"rw": ("u_macro.ce_in", "u_macro.we_in")},
        "used": [[("u_idft.read_returning", None, "1", None),
                  ("u_coef_store.read_bank", None, str(bank), None)]],
    }


def output_stage(memory):
    return {
        "path": f"u_output_stage.g_memory[{memory}].u_sram",
        "ports": {"rw": ("u_macro.ce_in", "u_macro.we_in")},
        "used": [[("u_output_stage.return_valid", None, "1", None),
                  ("u_output_stage.return_memory", None, str(memory), None)]],
    }


FACTOR_STORE = {
    "path": "u_matrix_array.u_factor_store.u_regfile",
    "ports": {"read": ("u_macro.ren_in", None), "write": (None, "u_macro.wen_in")},
    "used": [[("u_matrix_array.slot_fresh", None, "1", None)],
             [("u_matrix_array.u_ldl.stage[2]", "msb", "1", "u_matrix_array.u_ldl.stage[2].valid")]],
}

SRAMS = ([channel_buffer(memory) for memory in range(4)] + [coef_store(bank) for bank in range(2)]
         + [output_stage(memory) for memory in range(2)] + [FACTOR_STORE])


# RTL TOKENS
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<operator><<<|>>>|===|!==|<=|>=|==|!=|&&|\|\||<<|>>|\+:|-:|::|\+\+|--|->|[-+*/%<>=!~&|^?:;,.()\[\]{}#@'])
""", re.X)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|^\s*`[^\n]*", re.S | re.M)
DECLARATION_WORDS = {"logic", "bit", "reg", "int", "integer", "byte", "shortint", "longint",
                     "automatic", "static", "genvar", "var", "wire"}
OPENING = {"(": ")", "[": "]", "{": "}"}


def tokenize(path):
    text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), path.read_text())
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        if match.lastgroup != "space":
            tokens.append((match.group(0), line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


# RTL STATEMENTS
class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][0] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: unexpected end of file")
        text, line = self.tokens[self.position]
        if expected is not None and text != expected:
            fail(f"{self.path}:{line}: expected '{expected}', found '{text}'")
        self.position += 1
        return text

    def where(self):
        index = min(self.position, len(self.tokens) - 1)
        return f"{self.path}:{self.tokens[index][1]}"

    def balanced(self):
        # Bracketed group without its brackets
        opening = self.take()
        if opening not in OPENING:
            fail(f"{self.where()}: expected a bracket, found '{opening}'")
        stack = [OPENING[opening]]
        group = []
        while stack:
            text = self.take()
            if text in OPENING:
                stack.append(OPENING[text])
            elif text in (")", "]", "}"):
                if text != stack.pop():
                    fail(f"{self.where()}: unbalanced '{text}'")
                if not stack:
                    break
            group.append(text)
        return group

    def until(self, stops):
        # Tokens before a stop at depth zero, the stop left in place
        group = []
        depth = 0
        while True:
            text = self.peek()
            if text is None:
                fail(f"{self.path}: unexpected end of file")
            if depth == 0 and text in stops:
                return group
            if text in OPENING:
                depth += 1
            elif text in (")", "]", "}"):
                depth -= 1
            group.append(self.take())

    def label(self):
        if self.peek() == ":":
            self.take()
            self.take()

    def statement(self):
        text = self.peek()
        if text == "begin":
            self.take()
            self.label()
            body = []
            while self.peek() != "end":
                body.append(self.statement())
            self.take("end")
            self.label()
            return ("block", body)
        if text in ("unique", "unique0", "priority"):
            self.take()
            return self.statement()
        if text == "if":
            self.take()
            condition = self.balanced()
            then = self.statement()
            otherwise = None
            if self.peek() == "else":
                self.take()
                otherwise = self.statement()
            return ("if", condition, then, otherwise)
        if text in ("case", "casez", "casex"):
            self.take()
            self.balanced()
            items = []
            while self.peek() != "endcase":
                if self.peek() == "default":
                    self.take()
                    if self.peek() == ":":
                        self.take()
                    items.append(("default", self.statement()))
                else:
                    labels = self.until({":"})
                    self.take(":")
                    items.append((labels, self.statement()))
            self.take("endcase")
            return ("case", items)
        if text == "for":
            self.take()
            header = self.balanced()
            start = header[:header.index(";")] if ";" in header else []
            variable = start[start.index("=") - 1] if "=" in start else None
            return ("for", variable, self.statement())
        if text in ("assert", "assume", "cover"):
            self.take()
            if self.peek() in ("property", "final", "#"):
                fail(f"{self.where()}: concurrent or deferred assertion in a procedural block")
            self.balanced()
            if self.peek() == ";":
                self.take()
            else:
                if self.peek() != "else":
                    self.statement()
                if self.peek() == "else":
                    self.take()
                    self.statement()
            return ("other",)
        if text == ";":
            self.take()
            return ("other",)
        if text in DECLARATION_WORDS or text in ("return", "break", "continue"):
            self.until({";"})
            self.take(";")
            return ("other",)
        if text in ("while", "repeat", "forever", "do", "fork", "wait", "#", "@"):
            fail(f"{self.where()}: '{text}' in a procedural block is not read")
        where = self.where()
        words = self.until({";"})
        self.take(";")
        depth = 0
        for index, word in enumerate(words):
            if word in OPENING:
                depth += 1
            elif word in (")", "]", "}"):
                depth -= 1
            elif depth == 0 and word == "<=":
                return ("nonblocking", words[:index], where)
            elif depth == 0 and word in ("=", "++", "--", "+=", "-="):
                return ("other",)
        if words and (words[0].startswith("$") or (len(words) >= 2 and re.match(r"\w+$", words[0])
                                                      and re.match(r"\w+$", words[1]))):
            return ("other",)
        fail(f"{where}: unparsed statement '{' '.join(words)[:60]}'")


# REGISTER ANALYSIS
def targets(words, loop_variables, constants, where):
    # Root, field select and decoded index of each register on the left
    if words and words[0] == "{":
        roots = []
        depth = 0
        for index, word in enumerate(words):
            if word in OPENING:
                depth += 1
            elif word in (")", "]", "}"):
                depth -= 1
            elif depth == 1 and re.match(r"[A-Za-z_]\w*$", word) and words[index - 1] in ("{", ","):
                roots.append((word, False, True))
        return roots
    if not words or not re.match(r"[A-Za-z_]\w*$", words[0]):
        fail(f"{where}: unparsed assignment target '{' '.join(words)}'")
    field = False
    decoded = False
    depth = 0
    for index, word in enumerate(words[1:], start=1):
        if word in OPENING:
            depth += 1
        elif word in (")", "]", "}"):
            depth -= 1
        elif word == "." and depth == 0:
            field = True
        elif depth > 0 and re.match(r"[A-Za-z_]\w*$", word) and words[index - 1] != ".":
            if word not in loop_variables and word not in constants and not CONSTANT_NAME.match(word):
                decoded = True
    return [(words[0], field, decoded)]


def reset_role(condition):
    words = list(condition)
    while len(words) > 2 and words[0] == "(" and words[-1] == ")":
        words = words[1:-1]
    if len(words) == 2 and words[0] in ("!", "~") and RESET_NAME.match(words[1]):
        return "asserted"
    if len(words) == 1 and RESET_NAME.match(words[0]):
        return "released"
    return None


class Block:
    def __init__(self, clock, asynchronous, constants):
        self.clock = clock
        self.asynchronous = asynchronous
        self.constants = constants
        self.reset = defaultdict(set)
        self.decoded = set()
        self.assigned = set()

    def walk(self, node, loop_variables, in_reset):
        kind = node[0]
        if kind == "block":
            must, may = set(), set()
            for child in node[1]:
                child_must, child_may = self.walk(child, loop_variables, in_reset)
                must |= child_must
                may |= child_may
            return must, may
        if kind == "if":
            _, condition, then, otherwise = node
            if in_reset:
                self.walk(then, loop_variables, True)
                if otherwise is not None:
                    self.walk(otherwise, loop_variables, True)
                return set(), set()
            role = reset_role(condition)
            if role is not None:
                reset_branch, normal_branch = (then, otherwise) if role == "asserted" else (otherwise, then)
                if reset_branch is not None:
                    self.walk(reset_branch, loop_variables, True)
                if normal_branch is None:
                    return set(), set()
                return self.walk(normal_branch, loop_variables, False)
            then_must, then_may = self.walk(then, loop_variables, False)
            if otherwise is None:
                return set(), then_may
            else_must, else_may = self.walk(otherwise, loop_variables, False)
            return then_must & else_must, then_may | else_may
        if kind == "case":
            results = [self.walk(child, loop_variables, in_reset) for _, child in node[1]]
            may = set().union(*(result[1] for result in results)) if results else set()
            if not any(labels == "default" for labels, _ in node[1]):
                return set(), may
            return set.intersection(*(result[0] for result in results)), may
        if kind == "for":
            variables = loop_variables | ({node[1]} if node[1] else set())
            return self.walk(node[2], variables, in_reset)
        if kind == "nonblocking":
            names = set()
            for root, field, decoded in targets(node[1], loop_variables, self.constants, node[2]):
                if in_reset:
                    self.reset[root].add("field" if field else "whole")
                else:
                    self.assigned.add(root)
                    names.add(root)
                    if decoded:
                        self.decoded.add(root)
            return names, names
        return set(), set()


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = {}         # instance name: module name
        self.generate_labels = set()
        self.registers = {}         # (generate labels, root): facts


def read_rtl(paths):
    modules = {}
    for path in paths:
        reader = Reader(path)
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            if module.name in modules:
                fail(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
            read_module(reader, module)
    return modules


def read_module(reader, module):
    reader.until({";"})
    reader.take(";")
    labels = []
    constants = set()
    blocks = []
    while True:
        text = reader.peek()
        if text is None:
            fail(f"{reader.path}: module {module.name} has no endmodule")
        if text == "endmodule":
            reader.take()
            break
        if text == "always_ff":
            reader.take()
            reader.take("@")
            events = reader.balanced()
            edges = [events[index + 1] for index, word in enumerate(events[:-1]) if word in ("posedge", "negedge")]
            if not edges:
                fail(f"{reader.where()}: always_ff without an edge")
            asynchronous = any(RESET_NAME.match(edge) for edge in edges[1:])
            block = Block(edges[0], asynchronous, constants)
            tree = reader.statement()
            must, may = block.walk(tree, set(), False)
            blocks.append((tuple(labels), block, may - must))
        elif text in ("always_comb", "always_latch", "initial", "final", "always"):
            reader.take()
            if reader.peek() == "@":
                reader.take()
                if reader.peek() == "*":
                    reader.take()
                else:
                    reader.balanced()
            reader.statement()
        elif text in ("function", "task"):
            closing = "end" + text
            while reader.take() != closing:
                pass
        elif text == "begin":
            reader.take()
            name = None
            if reader.peek() == ":":
                reader.take()
                name = reader.take()
                module.generate_labels.add(name)
            labels.append(name)
        elif text == "end":
            reader.take()
            reader.label()
            if not labels:
                fail(f"{reader.where()}: 'end' without 'begin'")
            labels.pop()
        elif text in ("generate", "endgenerate", "else"):
            reader.take()
        elif text in ("for", "if"):
            reader.take()
            reader.balanced()
        elif text == "case":
            fail(f"{reader.where()}: generate case is not read")
        else:
            words = reader.until({";"})
            reader.take(";")
            if words and words[0] in ("localparam", "parameter"):
                equals = words.index("=") if "=" in words else len(words)
                constants.add(words[equals - 1])
            elif len(words) >= 3 and re.match(r"[A-Za-z_]\w*$", words[0]):
                rest = words[1:]
                if rest[0] == "#":
                    depth = 0
                    for index, word in enumerate(rest[1:], start=1):
                        depth += word in OPENING
                        depth -= word in (")", "]", "}")
                        if depth == 0:
                            rest = rest[index + 1:]
                            break
                if len(rest) >= 2 and re.match(r"[A-Za-z_]\w*$", rest[0]) and rest[1] == "(":
                    if rest[0] in module.instances and module.instances[rest[0]] != words[0]:
                        fail(f"{reader.path}: instance name {rest[0]} is used for two modules in {module.name}")
                    module.instances[rest[0]] = words[0]

    # Facts of each register over all blocks that assign it
    for labels_here, block, held in blocks:
        names = block.assigned | set(block.reset)
        for root in names:
            labels_path = tuple(label for label in labels_here if label)
            facts = module.registers.setdefault((labels_path, root), {
                "clocks": set(), "held": False, "decoded": False, "normal": False,
                "reset": set(), "asynchronous": False})
            facts["clocks"].add(block.clock)
            facts["held"] |= root in held
            facts["decoded"] |= root in block.decoded
            facts["normal"] |= root in block.assigned
            facts["reset"] |= block.reset.get(root, set())
            facts["asynchronous"] |= block.asynchronous and root in block.reset


def describe(facts):
    if facts["asynchronous"]:
        reset = "async"
    elif not facts["reset"]:
        reset = "none"
    elif "field" in facts["reset"]:
        reset = "partial"
    else:
        reset = "sync"
    if any(clock != CLOCK for clock in facts["clocks"]):
        load = "gated clock"
    elif facts["held"] or facts["decoded"] or not facts["normal"]:
        load = "enable"
    else:
        load = "always"
    return reset, load


# VCD HEADER
class Scope:
    def __init__(self, name):
        self.name = name
        self.children = {}
        self.variables = {}         # reference: (identifier, width)


def base_name(name):
    return name.split("[", 1)[0]


def read_header(handle, path):
    root = Scope("")
    stack = [root]
    lines = 0
    words = []
    while True:
        line = handle.readline()
        if not line:
            fail(f"{path}: the header has no $enddefinitions")
        lines += 1
        words.extend(line.split())
        while words and "$end" in words:
            end = words.index("$end")
            command, arguments = words[0], words[1:end]
            words = words[end + 1:]
            if command == "$scope":
                if len(arguments) != 2:
                    fail(f"{path}:{lines}: unparsed scope")
                scope = stack[-1].children.setdefault(arguments[1], Scope(arguments[1]))
                stack.append(scope)
            elif command == "$upscope":
                if len(stack) == 1:
                    fail(f"{path}:{lines}: $upscope at the top")
                stack.pop()
            elif command == "$var":
                if len(arguments) not in (4, 5) or not arguments[1].isdigit():
                    fail(f"{path}:{lines}: unparsed variable {' '.join(arguments)}")
                stack[-1].variables[arguments[3]] = (arguments[2], int(arguments[1]))
            elif command == "$enddefinitions":
                return root, lines
            elif command not in ("$date", "$version", "$timescale", "$comment"):
                fail(f"{path}:{lines}: unparsed header command {command}")
        if words and not words[0].startswith("$"):
            fail(f"{path}:{lines}: unparsed header line")


def find_scope(root, dotted):
    scope = root
    for part in dotted.split("."):
        if part not in scope.children:
            fail(f"the dump has no scope {dotted}")
        scope = scope.children[part]
    return scope


def find_variable(scope, dotted, what):
    parts = dotted.split(".")
    for part in parts[:-1]:
        if part not in scope.children:
            fail(f"{what}: the dump has no scope {part} on the way to {dotted}")
        scope = scope.children[part]
    if parts[-1] not in scope.variables:
        fail(f"{what}: the dump has no signal {dotted}")
    return scope.variables[parts[-1]]


# BANKS IN THE DUMP
def generate_scopes(scope, labels, path):
    if not labels:
        return [(scope, path)]
    found = []
    for name, child in scope.children.items():
        if base_name(name) == labels[0]:
            found += generate_scopes(child, labels[1:], f"{path}.{name}")
    return found


def collect_banks(modules, top, dut):
    banks = []
    units = []

    def visit(scope, module, path):
        units.append((path, module.name))
        for (labels, root), facts in sorted(module.registers.items()):
            places = generate_scopes(scope, labels, path)
            if not places:
                fail(f"{module.name}.{root}: no generate scope {'.'.join(labels)} under {path}")
            for place, place_path in places:
                elements = [(reference, *signal) for reference, signal in place.variables.items()
                            if base_name(reference) == root]
                if not elements and place is not scope:
                    place, place_path = scope, path
                    elements = [(reference, *signal) for reference, signal in scope.variables.items()
                                if base_name(reference) == root]
                if not elements:
                    fail(f"register bank {place_path}.{root} of {module.name} is not in the dump")
                reset, load = describe(facts)
                banks.append({"name": f"{place_path}.{root}", "unit": path, "module": module.name,
                              "elements": elements, "flops": sum(width for _, _, width in elements),
                              "reset": reset, "load": load, "changes": 0})
        visit_children(scope, module, path, top_level=False)

    def visit_children(scope, module, path, top_level):
        seen = set()
        for name, child in scope.children.items():
            child_path = f"{path}.{name}" if path else name
            if base_name(name) in module.generate_labels:
                visit_children(child, module, child_path, top_level)
                continue
            kind = module.instances.get(base_name(name))
            seen.add(base_name(name))
            if kind is None or kind not in modules:
                continue
            if top_level and kind in EXCLUDED_MODULES:
                continue
            visit(child, modules[kind], child_path)
        return seen

    seen = visit_children(dut, modules[top], "", top_level=True)
    for instance, kind in modules[top].instances.items():
        if kind in modules and kind not in EXCLUDED_MODULES and instance not in seen:
            fail(f"unit {instance} ({kind}) is not in the dump")
    for path, name in units:
        for instance, kind in modules[name].instances.items():
            if kind in modules and modules[kind].registers and not any(
                    unit_path.startswith(f"{path}.") and base_name(unit_path.rsplit(".", 1)[1]) == instance
                    for unit_path, _ in units):
                fail(f"instance {path}.{instance} ({kind}) is not in the dump")
    return banks, units


# VCD CHANGES
class Activity:
    def __init__(self, banks, srams, clock_id, reset_id):
        self.value = {}
        self.width = {}
        self.sampled = {}
        self.touched = set()
        self.banks_of = defaultdict(list)
        self.banks = banks
        self.srams = srams
        self.clock_id = clock_id
        self.reset_id = reset_id
        self.edges = 0
        self.window = []
        self.cycles = 0
        self.first_window_edge = None
        self.pending = defaultdict(list)
        for index, bank in enumerate(banks):
            for _, identifier, width in bank["elements"]:
                self.watch(identifier, width)
                self.banks_of[identifier].append(index)
        for identifier, width in [clock_id, reset_id]:
            self.watch(identifier, width)
        for sram in srams:
            for port in sram["ports"].values():
                for pin in port:
                    if pin is not None:
                        self.watch(*pin)
            for group in sram["used"] + sram.get("taken", []):
                for identifier, width, _, _, _ in group:
                    self.watch(identifier, width)

    def watch(self, identifier, width):
        if identifier in self.width and self.width[identifier] != width:
            fail(f"signal {identifier} has widths {self.width[identifier]} and {width}")
        self.width[identifier] = width
        self.value.setdefault(identifier, "x" * width)

    def high(self, identifier):
        return self.value[identifier] == "1"

    def holds(self, groups):
        for group in groups:
            if all(self.term(term) for term in group):
                return True
        return False

    def term(self, term):
        identifier, width, bit, expected, _ = term
        value = self.value[identifier]
        if bit is not None:
            return value[width - 1 - bit] == expected
        if expected == "nonzero":
            return "1" in value
        if set(value) <= {"0", "1"}:
            return int(value, 2) == int(expected)
        return False

    def settle(self, edge):
        changed = set()
        for identifier in self.touched:
            value = self.value[identifier]
            if self.sampled.get(identifier) != value:
                self.sampled[identifier] = value
                changed.update(self.banks_of.get(identifier, ()))
        self.touched.clear()
        if edge >= 0 and self.window[edge]:
            for index in changed:
                self.banks[index]["changes"] += 1

    def sample(self):
        # Values now are those that the edge samples, none of its own changes applied yet
        edge = self.edges
        self.settle(edge - 1)
        for sram_index, port, groups, key in self.pending.pop(edge, []):
            if self.holds(groups):
                self.srams[sram_index]["counts"][port][key] += 1
        released = self.high(self.reset_id[0])
        self.window.append(released)
        if released:
            self.cycles += 1
            if self.first_window_edge is None:
                self.first_window_edge = edge
            for index, sram in enumerate(self.srams):
                for port, (enable, write) in sram["ports"].items():
                    self.access(index, sram, port, enable, write, edge)
        self.edges += 1

    def access(self, index, sram, port, enable, write, edge):
        counts = sram["counts"][port]
        if enable is not None:
            state = self.value[enable[0]]
            if state not in ("0", "1"):
                counts["unknown"] += 1
                return
            if state == "0":
                return
        writing = False
        if write is not None:
            state = self.value[write[0]]
            if state not in ("0", "1"):
                counts["unknown"] += 1
                return
            writing = state == "1"
            if enable is None and not writing:
                return
        counts["accesses"] += 1
        if writing:
            counts["writes"] += 1
            return
        counts["reads"] += 1
        self.pending[edge + 1].append((index, port, sram["used"], "used"))
        if sram.get("taken"):
            self.pending[edge + 2].append((index, port, sram["taken"], "taken"))

    def apply(self, block):
        if not block:
            return
        clock = self.clock_id[0]
        before = self.value[clock]
        after = before
        for identifier, value in block:
            if identifier == clock:
                after = value
        if before != "1" and after == "1":
            self.sample()
        for identifier, value in block:
            width = self.width[identifier]
            if len(value) < width:
                value = value.rjust(width, "0" if value[0] in "01" else value[0])
            elif len(value) > width:
                fail(f"value {value} is wider than signal {identifier} ({width} bits)")
            self.value[identifier] = value.lower()
            self.touched.add(identifier)


def read_changes(handle, path, first_line, activity):
    watched = activity.width
    block = []
    for number, line in enumerate(handle, start=first_line + 1):
        first = line[:1]
        if first in ("b", "B"):
            fields = line[1:].split()
            if len(fields) != 2:
                fail(f"{path}:{number}: unparsed line {line.strip()[:60]}")
            if fields[1] in watched:
                block.append((fields[1], fields[0]))
        elif first in ("0", "1", "x", "z", "X", "Z"):
            identifier = line[1:].rstrip("\n")
            if not identifier or " " in identifier:
                fail(f"{path}:{number}: unparsed line {line.strip()[:60]}")
            if identifier in watched:
                block.append((identifier, first))
        elif first == "#":
            if not line[1:].strip().isdigit():
                fail(f"{path}:{number}: unparsed time {line.strip()[:60]}")
            activity.apply(block)
            block = []
        elif first in ("r", "R"):
            if len(line[1:].split()) != 2:
                fail(f"{path}:{number}: unparsed line {line.strip()[:60]}")
        elif first == "$":
            if line.split()[0] not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end", "$comment"):
                fail(f"{path}:{number}: unparsed line {line.strip()[:60]}")
        elif line.strip():
            fail(f"{path}:{number}: unparsed line {line.strip()[:60]}")
    activity.apply(block)
    activity.settle(activity.edges - 1)


# SRAM SIGNALS
def resolve_srams(dut):
    resolved = []
    for sram in SRAMS:
        ports = {}
        for port, pins in sram["ports"].items():
            ports[port] = tuple(None if pin is None else find_variable(dut, f"{sram['path']}.{pin}", sram["path"])
                                for pin in pins)
        groups = {}
        for key in ("used", "taken"):
            groups[key] = []
            for group in sram.get(key, []):
                terms = []
                for signal, bit, expected, label in group:
                    identifier, width = find_variable(dut, signal, sram["path"])
                    if bit == "msb":
                        bit = width - 1
                    terms.append((identifier, width, bit, expected, label or signal))
                groups[key].append(terms)
        resolved.append({"path": sram["path"], "ports": ports, "used": groups["used"], "taken": groups["taken"],
                         "counts": {port: defaultdict(int) for port in ports}})
    return resolved


def condition_text(groups):
    alternatives = []
    for group in groups:
        terms = []
        for _, _, bit, expected, label in group:
            terms.append(f"{label} != 0" if expected == "nonzero" else f"{label} == {expected}")
        alternatives.append(" && ".join(terms))
    return " || ".join(f"({text})" if len(groups) > 1 and "&&" in text else text for text in alternatives)


# REPORTS
def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def write_reports(banks, units, srams, activity, out, vcd_path):
    cycles = activity.cycles
    if cycles == 0:
        fail("no clk edge with the core reset released")
    out.mkdir(parents=True, exist_ok=True)

    with open(out / "registers.tsv", "w") as table:
        table.write("register\tmodule\tflops\tchanged_cycles\tchanged_pct\treset\tload\n")
        for bank in sorted(banks, key=lambda bank: bank["name"]):
            table.write(f"{bank['name']}\t{bank['module']}\t{bank['flops']}\t{bank['changes']}\t"
                        f"{percent(bank['changes'], cycles):.2f}\t{bank['reset']}\t{bank['load']}\n")

    with open(out / "srams.tsv", "w") as table:
        table.write("sram\tport\taccesses\twrites\treads\tused_reads\taccesses_per_cycle\twrites_per_cycle\t"
                    "reads_per_cycle\tused_reads_per_cycle\tused_accesses_per_cycle\tused_when\n")
        for sram in srams:
            for port, counts in sram["counts"].items():
                used_when = condition_text(sram["used"]) if port != "write" else ""
                table.write(f"{sram['path']}\t{port}\t{counts['accesses']}\t{counts['writes']}\t{counts['reads']}\t"
                            f"{counts['used']}\t{counts['accesses'] / cycles:.4f}\t{counts['writes'] / cycles:.4f}\t"
                            f"{counts['reads'] / cycles:.4f}\t{counts['used'] / cycles:.4f}\t"
                            f"{(counts['writes'] + counts['used']) / cycles:.4f}\t{used_when}\n")

    lines = []
    total_flops = sum(bank["flops"] for bank in banks)
    total_changes = sum(bank["flops"] * bank["changes"] for bank in banks)
    lines.append(f"Workload dump {vcd_path}")
    lines.append(f"{cycles} clk cycles with the core reset released (edges {activity.first_window_edge} to "
                 f"{activity.edges - 1} of {activity.edges})")
    lines.append(f"{len(banks)} register banks, {total_flops} flops, flop-weighted change share "
                 f"{percent(total_changes, total_flops * cycles):.2f} %")
    lines.append("")

    def unit_table(title, members):
        lines.append(title)
        lines.append(f"{'unit':<44} {'banks':>5} {'flops':>6} {'share %':>8}")
        for name, selected in members:
            flops = sum(bank["flops"] for bank in selected)
            weighted = sum(bank["flops"] * bank["changes"] for bank in selected)
            lines.append(f"{name:<44} {len(selected):>5} {flops:>6} {percent(weighted, flops * cycles):>8.2f}")
        lines.append("")

    unit_table("UNITS", [(path, [bank for bank in banks if bank["unit"] == path])
                         for path, _ in units if any(bank["unit"] == path for bank in banks)])
    tops = []
    for path, _ in units:
        top = path.split(".")[0]
        if top not in tops:
            tops.append(top)
    unit_table("UNITS WITH THEIR SUB-INSTANCES", [(top, [bank for bank in banks if bank["unit"].split(".")[0] == top])
                                                 for top in tops])
    silent = [path for path, name in units if not any(bank["unit"] == path for bank in banks)
              and not name.startswith(("ullapool_sram", "ullapool_regfile", "ullapool_clock_gate"))]
    if silent:
        lines.append(f"No register of their own: {', '.join(silent)}")
        lines.append("")

    lines.append("SRAMS (per clk cycle)")
    lines.append(f"{'sram':<44} {'port':<5} {'access':>7} {'write':>7} {'read':>7} {'used':>7}")
    unknown = []
    for sram in srams:
        for port, counts in sram["counts"].items():
            lines.append(f"{sram['path']:<44} {port:<5} {counts['accesses'] / cycles:>7.4f} "
                         f"{counts['writes'] / cycles:>7.4f} {counts['reads'] / cycles:>7.4f} "
                         f"{counts['used'] / cycles:>7.4f}")
            if counts["unknown"]:
                unknown.append(f"{sram['path']} {port}: {counts['unknown']} edges")
    lines.append("")
    lines.append("A read is used when its reader takes the word at the next edge:")
    for sram in srams:
        if any(port != "write" for port in sram["counts"]):
            lines.append(f"  {sram['path']}: {condition_text(sram['used'])}")
    lines.append("")
    for sram in srams:
        if sram["taken"]:
            for port, counts in sram["counts"].items():
                lines.append(f"{sram['path']}: {counts['taken']} of {counts['reads']} reads reach a lane "
                             f"({condition_text(sram['taken'])} two edges after the read)")
    if unknown:
        lines.append("Enables unknown at an edge (not counted): " + "; ".join(unknown))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Register and SRAM activity of a workload dump")
    parser.add_argument("--vcd", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", default="ullapool")
    parser.add_argument("--scope", default="ullapool_tb.dut")
    parser.add_argument("rtl", nargs="+", type=Path)
    arguments = parser.parse_args()

    for path in arguments.rtl + [arguments.vcd]:
        if not path.is_file():
            fail(f"{path} does not exist")
        if path.stat().st_size == 0:
            fail(f"{path} is empty")

    modules = read_rtl(arguments.rtl)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in the RTL")

    with open(arguments.vcd) as handle:
        root, header_lines = read_header(handle, arguments.vcd)
        dut = find_scope(root, arguments.scope)
        banks, units = collect_banks(modules, arguments.top, dut)
        if not banks:
            fail("no register bank found")
        srams = resolve_srams(dut)
        clock = find_variable(dut, CLOCK, "clock")
        reset = find_variable(dut, CORE_RESET, "core reset")
        activity = Activity(banks, srams, clock, reset)
        read_changes(handle, arguments.vcd, header_lines, activity)

    if activity.edges == 0:
        fail(f"{arguments.vcd} has no rising edge of {CLOCK}")
    write_reports(banks, units, srams, activity, arguments.out, arguments.vcd)


if __name__ == "__main__":
    main()
