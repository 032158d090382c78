#!/usr/bin/env python3
"""Design file of the patched sources: the files that a patch copied under SOURCE are named there."""

import json
import sys
from pathlib import Path

design_path, source, out_path = sys.argv[1:4]
design = json.loads(Path(design_path).read_text())


def moved(path):
    copy = Path(source) / path
    return str(copy) if copy.exists() else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

# The patched bench reads the clipped flag's expectations and the directed phases from eco/cases
design["bench"]["data"] = design["bench"]["data"] + ["eco/cases"]
checked = design["files"] + design["bench"]["files"] + design["bench"]["data"]
missing = [path for path in checked if not Path(path).exists()]
if missing:
    sys.exit(f"design_json: missing {missing}")
Path(out_path).write_text(json.dumps(design, indent=2) + "\n")
