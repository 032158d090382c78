#!/usr/bin/env python3
import hashlib
import os
import random
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 16
EXTRA_CYCLES = 40
PERIOD_PS = 10000
SYNCHRONIZER = re.compile(r"\.u_sync_\w+\.")


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} does not exist")
    return path.read_text()


def read_chains(path):
    chains = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: unparsed line: {line}")
        chain, position = int(fields[0]), int(fields[1])
        if chain >= CHAINS:
            fail(f"{path}:{number}: chain {chain} beyond {CHAINS - 1}")
        if position in chains.setdefault(chain, {}):
            fail(f"{path}:{number}: chain {chain} position {position} given twice")
        chains[chain][position] = fields[2].replace("\\", "")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    ordered = {}
    for chain, positions in chains.items():
        first = min(positions)
        if first not in (0, 1) or sorted(positions) != list(range(first, first + len(positions))):
            fail(f"chain {chain} positions are not consecutive from 0 or 1")
        ordered[chain] = [positions[key] for key in sorted(positions)]
    return ordered


# SEQUENTIAL MODELS
# The kit's flops and latches are primitives that the simulator updates at once, so flops in a chain
# would race. They are replaced by models with nonblocking updates, the clock gate among them.
SEQUENTIAL = [
    (r"SDF([HL])x\d+", "output QN; input D, SE, SI, CLK; logic q;\n"
     "  always_ff @({edge} CLK) q <= SE ? SI : D;\n  assign QN = ~q;"),
    (r"DFF([HL])QNx\d+", "output QN; input D, CLK; logic q;\n  always_ff @({edge} CLK) q <= D;\n  assign QN = ~q;"),
    (r"DFF([HL])Qx\d+", "output Q; input D, CLK; logic q;\n  always_ff @({edge} CLK) q <= D;\n  assign Q = q;"),
    (r"DFFASRHQNx\d+", "output QN; input D, RESETN, SETN, CLK; logic q;\n"
     "  always_ff @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!RESETN) q <= 1'b0; else if (!SETN) q <= 1'b1; else q <= D;\n  assign QN = ~q;"),
    (r"ICGx\d+(?:p\d+)?(?:DC)?", "output GCLK; input ENA, SE, CLK; logic open;\n"
     "  always_latch if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;"),
    (r"D([HL])Lx\d+", "output Q; input D, CLK; logic q;\n  always_latch if ({level}CLK) q = D;\n  assign Q = q;"),
]


def sequential_model(name):
    for pattern, body in SEQUENTIAL:
        match = re.fullmatch(pattern + r"_ASAP7_75t_(?:R|L|SL)", name)
        if match:
            side = match.group(1) if match.lastindex else "H"
            body = body.format(edge="posedge" if side == "H" else "negedge", level="" if side == "H" else "!")
            ports = ", ".join(re.findall(r"\b[A-Z]+\b", " ".join(body.split(";")[:2])))
            return f"module {name} ({ports});\n  {body}\nendmodule"
    return None


# MODELS
# One copy of each kit cell and primitive, as the kit's files repeat the primitives
def cell_models(stdcell, out, used):
    blocks = {}
    for path in sorted(Path(stdcell).glob("*.v")):
        for match in re.finditer(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", path.read_text(), re.M | re.S):
            blocks.setdefault(match.group(2), match.group(0))
    for name in used:
        model = sequential_model(name)
        if model:
            blocks[name] = model
        elif name not in blocks:
            fail(f"no model for cell {name}")
        elif re.search(r"altos_(dff|latch)", blocks[name]):
            fail(f"cell {name} is sequential and has no model of its own here")
    out.write_text("\n\n".join(blocks.values()) + "\n")
    return blocks


def output_pins(block):
    return set(re.findall(r"^\s*output\s+(?:reg\s+)?(\w+)", block, re.M))


def main():
    build = Path(os.environ.get("BUILD_DIR", "build"))
    top = os.environ.get("TOP", "ullapool")
    work = build / "checks" / "scan"
    netlist_path = Path(os.environ.get("SCAN_NETLIST", build / "final" / f"{top}.v"))
    chains_path = Path(os.environ.get("SCAN_CHAINS", build / "scan" / "chains.txt"))
    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    work.mkdir(parents=True, exist_ok=True)

    chains = read_chains(chains_path)
    netlist = read(netlist_path)

    # NETLIST
    # Every threshold flavour takes the RVT model, which has the same function
    netlist = re.sub(r"\b(\w+_ASAP7_75t_)(L|SL)\b", r"\1R", netlist)
    header = re.search(rf"^module {top}\s*\((.*?)\);(.*?)^endmodule", netlist, re.M | re.S)
    if not header:
        fail(f"{netlist_path} has no module {top}")
    masters = {name.lstrip("\\"): master for master, name in
               re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", header.group(2), re.M)}
    used = {master for master in masters.values() if master.endswith("_ASAP7_75t_R")}
    models = cell_models(stdcell, work / "cells.v", used)
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header.group(2), re.M)
    (work / "netlist.sim.v").write_text(netlist)

    # EXPECTED INVERSION
    # A flop whose model has QN and no Q passes its bit on inverted
    scan_flops = sorted(name for name, master in masters.items() if master.startswith("SDF"))
    index = {name: number for number, name in enumerate(scan_flops)}
    listed = {}
    for chain, names in chains.items():
        for position, name in enumerate(names, 1):
            if name not in masters:
                fail(f"chain {chain}: {name} is not in {netlist_path}")
            if name not in index or output_pins(models.get(masters[name], "")) != {"QN"}:
                fail(f"chain {chain}: {name} is a {masters[name]}, not a scan flop with QN alone")
            if name in listed:
                fail(f"{name} stands in chains {listed[name][0]} and {chain}")
            listed[name] = (chain, position)
    # Bit synchronizers are kept out of the chains on purpose; any other scan flop must be on one
    unlisted = [name for name in scan_flops if name not in listed]
    synchronizers = [name for name in unlisted if SYNCHRONIZER.search(name)]
    others = [name for name in unlisted if not SYNCHRONIZER.search(name)]
    if others:
        fail(f"{len(others)} scan flops stand in no chain, such as {others[0]}")
    if synchronizers:
        print(f"scan_shift: note: {len(synchronizers)} synchronizer flops stand in no chain, such as {synchronizers[0]}")
    # Spare flops have no scan twin and stay off the chains by design
    plain = sorted(name for name, master in masters.items() if master.startswith("DFF"))
    spares = [name for name in plain if name.startswith("spare_")]
    print(f"scan_shift: note: {len(spares)} spare flops and {len(plain) - len(spares)} other flops without scan "
          f"stand in no chain")

    # A spare flop whose D is no longer tied serves a metal-only change. Scan can neither load nor
    # unload it, so stuck-at faults on its pins, and on the spare gates that only it observes, are
    # not reached by the chains.
    spare_pins = {}
    for name, pins in re.findall(r"^\s*\w+\s+(spare_\w+)\s*\((.*?)\);", header.group(2), re.M | re.S):
        spare_pins[name] = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
    driven = {}
    for name, pins in spare_pins.items():
        for pin in ("Y", "QN"):
            if pin in pins:
                driven[pins[pin].strip()] = name
    used = [name for name in spares if not re.fullmatch(r"spare_\d+_tie_lo", spare_pins[name].get("D", "").strip())]
    for name in used:
        cone, stack = set(), [spare_pins[name]["D"].strip()]
        while stack:
            cell = driven.get(stack.pop())
            if cell and cell not in cone and not masters[cell].startswith("DFF"):
                cone.add(cell)
                stack.extend(net.strip() for pin, net in spare_pins[cell].items() if pin not in ("Y", "QN"))
        print(f"scan_shift: note: {name} serves a metal-only change and stands in no chain; scan does not reach "
              f"stuck-at faults on its D and QN pins or on the {len(cone)} spare gates in front of its D")
    scan_flops = sorted(listed)
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    cycles = max(lengths) + EXTRA_CYCLES
    print(f"scan_shift: {netlist_path}, {chains_path}")
    print(f"scan_shift: chain lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops, {cycles} shift cycles")

    # STIMULUS AND EXPECTED VALUES
    # Data files, so that another chain file needs no new build. Bit c of each word is chain c.
    rng = random.Random(2026)
    stimulus = [rng.getrandbits(CHAINS) for _ in range(cycles)]
    responses = []
    for cycle in range(cycles + 1):
        value = judged = 0
        for chain in range(CHAINS):
            if cycle >= lengths[chain]:
                bit = (stimulus[cycle - lengths[chain]] >> chain) & 1
                value |= (bit ^ (lengths[chain] & 1)) << chain
                judged |= 1 << chain
        responses.append(f"{judged:04x}{value:04x}")
    states = []
    for name in scan_flops:
        chain, position = listed[name]
        bit = (stimulus[cycles - position] >> chain) & 1
        states.append(str(bit ^ (position & 1)))
    (work / "stimulus.hex").write_text("\n".join(f"{word:04x}" for word in stimulus) + "\n")
    (work / "response.hex").write_text("\n".join(responses) + "\n")
    (work / "states.bin").write_text("\n".join(states) + "\n")

    # BENCH
    held = {"scan_en": "1'b1", "scan_mode": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1"}
    connections = []
    for direction, width, name in ports:
        if name in ("clk", "ring_clk"):
            connections.append(f".{name}(clk)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({held.get(name, chr(39) + '0')})")
    flops = len(scan_flops)
    bench = ["`timescale 1ps / 1ps", "module scan_shift_tb;",
             f"  localparam int MAX_CYCLES = {flops + EXTRA_CYCLES};",
             f"  localparam int FLOPS = {flops};",
             "  logic clk = 1'b0;",
             "  logic [15:0] scan_in = '0;",
             "  logic [15:0] scan_out;",
             "  logic [15:0] stimulus [MAX_CYCLES];",
             "  logic [31:0] response [MAX_CYCLES + 1];",
             "  logic state [FLOPS];",
             "  logic [FLOPS-1:0] observed;",
             "  int cycles;",
             "  int faults = 0;",
             "  int judged = 0;",
             f"  {top} dut ({', '.join(connections)});",
             f"  always #{PERIOD_PS // 2} clk = ~clk;"]
    for number, name in enumerate(scan_flops):
        bench.append(f"  assign observed[{number}] = dut.\\{name} .QN;")
    bench += ["  initial begin",
              "    if (!$value$plusargs(\"cycles=%d\", cycles) || cycles > MAX_CYCLES) $fatal(1, \"no +cycles\");",
              f"    $readmemh(\"{work / 'stimulus.hex'}\", stimulus);",
              f"    $readmemh(\"{work / 'response.hex'}\", response);",
              f"    $readmemb(\"{work / 'states.bin'}\", state);",
              "    for (int cycle = 0; cycle <= cycles; cycle++) begin",
              "      @(negedge clk);",
              "      for (int chain = 0; chain < 16; chain++) begin",
              "        if (response[cycle][16 + chain]) begin",
              "          judged++;",
              "          if (scan_out[chain] !== response[cycle][chain]) begin",
              "            faults++;",
              "            if (faults <= 10) $display(\"scan_shift: scan_out[%0d] wrong at cycle %0d\", chain, cycle);",
              "          end",
              "        end",
              "      end",
              "      if (cycle < cycles) scan_in = stimulus[cycle];",
              "    end",
              "    for (int flop = 0; flop < FLOPS; flop++)",
              "      if (observed[flop] !== state[flop]) begin",
              "        faults++;",
              "        if (faults <= 10) $display(\"scan_shift: scan flop %0d holds the wrong bit\", flop);",
              "      end",
              "    $display(\"FIGURE scan_out_bits_checked %0d\", judged);",
              "    $display(\"FIGURE scan_flops_checked %0d\", FLOPS);",
              "    $display(\"FIGURE scan_faults %0d\", faults);",
              "    if (faults == 0) $display(\"SCAN_SHIFT PASS\");",
              "    else $display(\"SCAN_SHIFT FAIL\");",
              "    $finish;",
              "  end",
              "endmodule"]
    (work / "scan_shift_tb.sv").write_text("\n".join(bench) + "\n")
    (work / "flops.txt").write_text("\n".join(scan_flops) + "\n")

    # BUILD AND RUN
    # The build is kept while the netlist, models and bench are unchanged
    macros = sorted(str(path) for path in Path("tb/macros").glob("*.sv"))
    sources = [str(work / "cells.v"), *macros, str(work / "netlist.sim.v"), str(work / "scan_shift_tb.sv")]
    digest = hashlib.sha256(b"".join(Path(source).read_bytes() for source in sources)).hexdigest()
    stamp = work / "obj" / "sources.sha256"
    binary = work / "obj" / "scan_shift"
    threads = os.environ.get("THREADS", "4")
    minutes = int(os.environ.get("TIMEOUT_MINUTES", "30"))
    try:
        if not (binary.is_file() and stamp.is_file() and stamp.read_text() == digest):
            command = ["verilator", "--binary", "--timing", "-j", threads, "--build-jobs", threads,
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "-CFLAGS", "-O0",
                       "--x-initial", "unique", "--x-assign", "unique",
                       "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-o", "scan_shift", *sources]
            built = subprocess.run(command, capture_output=True, text=True, timeout=60 * minutes,
                                   env=dict(os.environ, TMPDIR="/tmp"))
            (work / "build.log").write_text(built.stdout + built.stderr)
            if built.returncode != 0:
                print("\n".join((built.stdout + built.stderr).splitlines()[-20:]))
                fail(f"the simulator build failed, see {work / 'build.log'}")
            stamp.write_text(digest)
        run = subprocess.run([str(binary), f"+cycles={cycles}", "+verilator+rand+reset+2"],
                             capture_output=True, text=True, timeout=60 * minutes)
    except subprocess.TimeoutExpired:
        fail(f"timed out after {minutes} minutes")
    (work / "run.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if (match := re.match(r"scan_shift: scan flop (\d+) ", line)):
            chain, position = listed[scan_flops[int(match.group(1))]]
            line = (f"scan_shift: chain {chain}, flop {position} from scan_in "
                    f"({scan_flops[int(match.group(1))]}), holds the wrong bit")
        if not line.startswith("- "):
            print(line)
    if run.returncode != 0 or "SCAN_SHIFT PASS" not in run.stdout.splitlines():
        fail(f"shift through the chains failed, see {work / 'run.log'}")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
