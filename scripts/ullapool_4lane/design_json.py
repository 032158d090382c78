#!/usr/bin/env python3
"""Design file of the four-lane derivative: that of the patched sources of release 1.4, with the
derivative's top, its copies of the sources and bench under SOURCE, and its constraints as the flow's."""

import json
import sys
from pathlib import Path

design_path, source, top, sdc_path, out_path = sys.argv[1:6]
design = json.loads(Path(design_path).read_text())


def moved(path):
    """The derivative's copy of a source of release 1.4 (patched tree or project)."""
    parts = Path(path).parts
    for index, part in enumerate(parts):
        if part in ("rtl", "tb", "model"):
            copy = Path(source).joinpath(*parts[index:])
            if copy.exists():
                return str(copy)
            break
    return path


design["top"] = top
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [sdc_path]
checked = design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["model"], sdc_path]
missing = [path for path in checked if not Path(path).exists()]
if missing:
    sys.exit(f"design_json: missing {missing}")
unmoved = [path for path in design["files"] + design["bench"]["files"] if not path.startswith(source)]
if unmoved:
    sys.exit(f"design_json: not in the derivative's sources: {unmoved}")
Path(out_path).write_text(json.dumps(design, indent=2) + "\n")
