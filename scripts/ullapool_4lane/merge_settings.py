#!/usr/bin/env python3
"""Settings of the four-lane derivative as one file: each variable that the derivative sets replaces its
definition in the 1.3 settings where it stands, and a variable new in the derivative follows at the end,
so that every
variable is set exactly once."""

import re
import sys
from pathlib import Path

START = re.compile(r"^set (\w+)\s")


def commands(path):
    """The file's lines, grouped into top-level set commands (name, lines) and other lines (None, [line])."""
    groups = []
    depth = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        code = line.split(";#")[0] if depth == 0 else line
        if depth == 0:
            match = START.match(line)
            groups.append((match[1] if match else None, [line]))
        else:
            groups[-1][1].append(line)
        depth += code.count("{") - code.count("}")
        if depth < 0:
            sys.exit(f"merge_settings: {path}:{number}: unbalanced braces")
    if depth:
        sys.exit(f"merge_settings: {path}: unbalanced braces at the end")
    names = [name for name, _ in groups if name]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        sys.exit(f"merge_settings: {path} sets {', '.join(twice)} more than once")
    return groups


base_path, grade_path, out_path = sys.argv[1:4]
base = commands(base_path)
grade = {name: lines for name, lines in commands(grade_path) if name}
if not grade:
    sys.exit(f"merge_settings: {grade_path} sets nothing")

merged = []
replaced = []
for name, lines in base:
    if name in grade:
        merged += grade[name][:-1] + [grade[name][-1] + "   ;# four-lane derivative" if "#" not in grade[name][-1] else grade[name][-1]]
        replaced.append(name)
    else:
        merged += lines
added = [name for name in grade if name not in replaced]
if added:
    merged += ["", "# 1.2 GHZ GRADE"]
    for name in added:
        merged += grade[name]
Path(out_path).write_text("\n".join(merged) + "\n")
print(f"merge_settings: replaced {', '.join(replaced) or 'none'}; added {', '.join(added) or 'none'}")
