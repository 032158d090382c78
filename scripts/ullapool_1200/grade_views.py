#!/usr/bin/env python3
"""Copies one grade's hand-off into a folder of the grade's name, with the grade in every file name, and
writes its manifest: the grade, its clock, the release, and the file each copy was made from."""

import hashlib
import shutil
import sys
from pathlib import Path

handoff, out, grade, description = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], sys.argv[4]
manifest = handoff / "manifest.txt"
if not manifest.exists():
    sys.exit(f"grade_views: {manifest} is missing")
names = sorted(path.name for path in handoff.iterdir() if path.name != "manifest.txt")
if not names:
    sys.exit(f"grade_views: {handoff} holds no view")

if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
lines = [f"Grade {grade}: {description}", "The cell in every view is ullapool, with the abstract of release 1.0.", ""]
lines.append(f"{'file':<34} {'copied from':<24} sha256")
for name in names:
    copy = grade + name[len("ullapool"):] if name.startswith("ullapool") else f"{grade}_{name}"
    shutil.copy2(handoff / name, out / copy)
    digest = hashlib.sha256((out / copy).read_bytes()).hexdigest()[:16]
    lines.append(f"{copy:<34} {name:<24} {digest}")
lines += ["", "Manifest of the hand-off that was copied:", ""]
lines += manifest.read_text().splitlines()
(out / "manifest.txt").write_text("\n".join(lines) + "\n")
print(f"grade_views: {len(names)} views of {grade} in {out}")
