#!/usr/bin/env python3
"""Design file of the 1.2 GHz grade: that of the patched sources, with the core clock's period and
target taken from the grade's constraints and the grade's constraints named as the flow's."""

import json
import re
import sys
from pathlib import Path

design_path, sdc_path, out_path = sys.argv[1:4]
design = json.loads(Path(design_path).read_text())
found = re.findall(r"^create_clock -name clk -period (\S+) ", Path(sdc_path).read_text(), re.M)
if len(found) != 1:
    sys.exit(f"design_json: {sdc_path} gives {len(found)} periods of clk, not one")
period_ns = float(found[0]) / 1000.0
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"design_json: {design_path} names clk {len(clocks)} times")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns
design["flow"]["sdc"] = [sdc_path]
Path(out_path).write_text(json.dumps(design, indent=2) + "\n")
