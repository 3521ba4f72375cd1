#!/usr/bin/env python3
# Design description of the patched copy

import json
import sys
from pathlib import Path

source = Path(sys.argv[1])
out = Path(sys.argv[2])
design = json.loads((source / "design.json").read_text())

# Point the sources, bench and model at the copy
def moved(path):
    copied = source / path
    if not copied.exists():
        sys.exit(f"eco1: {copied} is missing from the patched copy")
    return str(copied)

design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
cases = moved("tests/cases")
bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
design["model"] = moved(design["model"])

out.write_text(json.dumps(design, indent=2) + "\n")
(out.parent / "rtl.f").write_text("".join(f"{path}\n" for path in design["files"]))
print(f"eco1: wrote {out} with {len(design['files'])} sources and {len(bench['plusargs'])} bench runs")
