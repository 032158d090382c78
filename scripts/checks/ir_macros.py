#!/usr/bin/env python3
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

SUPPLY_V = 0.7
# The measured figure carries the cells' current too, about twenty times the macros' own share on the
# placed block, so the derivation may lie far below it but never above it by more than the upper factor
LOWER_FACTOR = 50.0
UPPER_FACTOR = 2.0
NETS = ("VDD", "VSS")


def fail(message):
    print(f"ir_macros: FAIL: {message}")
    sys.exit(1)


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} does not exist")
    return path.read_text()


def setting(text, name):
    match = re.search(rf"^set {name}\s+\{{([^}}]*)\}}", text, re.M)
    if not match:
        fail(f"flow/settings.tcl does not set {name}")
    return match.group(1).split()


def strap(text, name):
    fields = dict(zip(*[iter(setting(text, name))] * 2))
    try:
        return float(fields["width"]), float(fields["pitch"])
    except (KeyError, ValueError):
        fail(f"{name} has no width or pitch")


def layer_block(lef, name):
    match = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}", lef, re.M | re.S)
    if not match:
        fail(f"the technology LEF has no layer {name}")
    return match.group(1)


def layer_width(lef, name):
    match = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", layer_block(lef, name), re.M)
    if not match:
        fail(f"layer {name} has no WIDTH")
    return float(match.group(1))


def cut_geometry(lef, name):
    block = layer_block(lef, name)
    size = re.search(r"CUTCLASS Vx WIDTH ([\d.]+) LENGTH ([\d.]+)", block)
    space = re.search(r"DEFAULT ([\d.]+)", block)
    if not size or not space:
        fail(f"cut layer {name} has no Vx class or default spacing")
    return max(float(size.group(1)), float(size.group(2))), float(space.group(1))


def cuts(width, height, cut, pitch):
    return max(1, math.floor((width - cut) / pitch) + 1) * max(1, math.floor((height - cut) / pitch) + 1)


def rc_values(text):
    values = {}
    for kind, name, value in re.findall(r"set_layer_rc -(layer|via) (\S+) -resistance (\S+)", text):
        values[name] = float(value) * 1000.0          # kilohm per um or per cut
    return values


def macro_view(path, net):
    lef = read(path)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef)
    pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}", lef, re.M | re.S)
    if not size or not pin:
        fail(f"{path} has no SIZE or no pin {net}")
    heights = []
    layer = None
    for line in pin.group(1).splitlines():
        if (match := re.match(r"\s*LAYER (\S+)", line)):
            layer = match.group(1)
        elif (match := re.match(r"\s*RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", line)) and layer == "M4":
            x0, y0, x1, y1 = map(float, match.groups())
            heights.append(y1 - y0)
    if not heights:
        fail(f"{path} has no M4 shape on {net}")
    return float(size.group(1)), float(size.group(2)), heights


def instances(build, top):
    defs = [build / stage / f"{top}.def" for stage in ("final", "route", "cts", "place")]
    defs = [path for path in defs if path.is_file()]
    if not defs:
        fail(f"no layout DEF under {build}")
    path = max(defs, key=lambda path: path.stat().st_mtime)
    found = re.findall(r"^\s*-\s+(\S+)\s+(fake\w+)", read(path), re.M)
    if not found:
        fail(f"{path} places no macro")
    return path, found


def measured_drop(build, top, net):
    report = build / "signoff" / top / "report.json"
    if report.is_file():
        checks = json.loads(report.read_text()).get("checks", {})
        if "ir" in checks:
            for item in checks["ir"].get("items", []):
                if item.get("name", "").split("/")[-1] == net:
                    match = re.search(r"([\d.]+)\s*%", item.get("text", ""))
                    if not match:
                        fail(f"{report}: unparsed ir item for {net}: {item.get('text')}")
                    return float(match.group(1)), f"{report} ir/{net}"
            fail(f"{report}: the ir check has no item for {net}")
    text = read(build / "place" / "ir.txt")
    reports = {match.group(1): match.group(2) for match in
               re.finditer(r"^Net\s+:\s+(\S+)\s*$(.*?)(?=^Net\s+:|\Z)", text, re.M | re.S)}
    match = re.search(r"^Percentage drop\s+:\s+([\d.]+)\s*%", reports.get(net, ""), re.M)
    if not match:
        fail(f"{build}/place/ir.txt has no percentage drop for {net}")
    return float(match.group(1)), f"{build}/place/ir.txt"


def main():
    build = Path(os.environ.get("BUILD_DIR", "build"))
    top = os.environ.get("TOP", "ullapool")
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    settings = read("flow/settings.tcl")
    limits = tomllib.loads(read("signoff/ullapool.limits.toml"))
    macro_mw = limits["power"]["macro_mw"]
    limit_pct = limits["limits"]["ir_drop_pct"]
    tech = read(kit / "lef" / "asap7_tech_1x_201209.lef")
    rc = rc_values(read(kit / "setRC.tcl"))
    if any(name not in rc for name in ("M5", "M6", "V4", "V5", "V6")):
        fail("setRC.tcl lacks M5, M6, V4, V5 or V6")

    # GRID
    m5_width, m5_pitch = strap(settings, "m5_strap")
    m6_width, m6_pitch = strap(settings, "m6_strap")
    m7_width, m7_pitch = strap(settings, "m7_strap")
    m7_cut_pitch = float(setting(settings, "m7_cut_pitch")[0])
    # Ohm per um of each strap, from the RC of a wire of least width
    m5_ohm_um = rc["M5"] * layer_width(tech, "M5") / m5_width
    m6_ohm_um = rc["M6"] * layer_width(tech, "M6") / m6_width
    v4_cut, v4_space = cut_geometry(tech, "V4")
    v5_cut, v5_space = cut_geometry(tech, "V5")
    v6_cut, _ = cut_geometry(tech, "V6")
    v5_ohm = rc["V5"] / cuts(m5_width, m6_width, v5_cut, v5_cut + v5_space)
    v6_ohm = rc["V6"] / cuts(m6_width, m7_width, v6_cut, m7_cut_pitch)
    print(f"ir_macros: M5 {m5_width} um at {m5_pitch} um, {m5_ohm_um:.2f} ohm/um; "
          f"M6 {m6_width} um at {m6_pitch} um, {m6_ohm_um:.2f} ohm/um; M7 straps at {m7_pitch} um are the sources")

    # DERIVATION
    # Each macro's current rises from its M4 pins through V4, along M5 to the nearest M6 strap, through V5,
    # along M6 to the nearest M7 strap and through V6. A strap segment between two taps carries its share
    # as a spread load, whose worst point drops I R / 8. The stages add in series.
    path, placed = instances(build, top)
    derived = {}
    for master in sorted({master for _, master in placed}):
        if master not in macro_mw:
            fail(f"the limits give no power for {master}")
        current = macro_mw[master] / 1000.0 / SUPPLY_V
        for net in NETS:
            width, height, pins = macro_view(kit / "lef" / f"{master}.lef", net)
            m5_count = width / m5_pitch
            m6_count = height / m6_pitch
            m7_count = width / m7_pitch
            v4_ohm = rc["V4"] / cuts(m5_width, min(pins), v4_cut, v4_cut + v4_space)
            stages = {
                "V4": current * v4_ohm / (len(pins) * m5_count),
                "M5": current / (m5_count * m6_count) * m5_ohm_um * m6_pitch / 8,
                "V5": current * v5_ohm / (m5_count * m6_count),
                "M6": current / (m6_count * m7_count) * m6_ohm_um * m7_pitch / 8,
                "V6": current * v6_ohm / (m6_count * m7_count),
            }
            derived[master, net] = (current, stages)

    # TABLE
    print(f"ir_macros: macros from {path}")
    print(f"{'instance':58} {'master':18} {'net':4} {'mA':>6} {'V4':>7} {'M5':>7} {'V5':>7} {'M6':>7} {'V6':>7} {'mV':>7} {'%':>7}")
    worst = {}
    for name, master in placed:
        for net in NETS:
            current, stages = derived[master, net]
            drop_mv = 1000.0 * sum(stages.values())
            drop_pct = 100.0 * drop_mv / 1000.0 / SUPPLY_V
            worst[net] = max(worst.get(net, 0.0), drop_pct)
            print(f"{name:58} {master:18} {net:4} {1000 * current:6.2f} "
                  + " ".join(f"{1000 * value:7.4f}" for value in stages.values())
                  + f" {drop_mv:7.4f} {drop_pct:7.4f}")

    # COMPARISON
    failures = []
    for net in NETS:
        measured, source = measured_drop(build, top, net)
        ratio = measured / worst[net] if worst[net] else math.inf
        print(f"ir_macros: {net} derived worst {worst[net]:.4f}%, measured {measured:.2f}% ({source}), "
              f"measured/derived {ratio:.1f}")
        if worst[net] > limit_pct:
            failures.append(f"{net} derived {worst[net]:.3f}% over {limit_pct}%")
        if worst[net] > UPPER_FACTOR * measured or worst[net] * LOWER_FACTOR < measured:
            failures.append(f"{net} derived {worst[net]:.3f}% outside 1/{LOWER_FACTOR:g} to {UPPER_FACTOR:g} "
                            f"times the measured {measured:.3f}%")
    if failures:
        fail(", ".join(failures))
    print("ir_macros: PASS")


if __name__ == "__main__":
    main()
