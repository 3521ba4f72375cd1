#!/usr/bin/env python3
# ECO goals of a sign-off configuration against the patch record

import json
import re
import sys
import tomllib
from pathlib import Path

NEIGHBOURS = 5


def fail(message):
    print(f"eco goals: FAIL {message}")
    sys.exit(1)


config_path, patch_path = Path(sys.argv[1]), Path(sys.argv[2])
try:
    config = tomllib.loads(config_path.read_text())
    patch = json.loads(patch_path.read_text())
except (OSError, ValueError) as error:
    fail(f"cannot read the inputs: {error}")

# The bounds that the patch sets
expected = {
    "cells_added": len(patch["cells_added"]),
    "cells_removed": len(patch["cells_removed"]),
    "cells_resized": 0,
    "cells_moved": 0,
    "nets_rerouted": len(patch["nets_touched"]) + len(patch["nets_destroyed"]) + NEIGHBOURS,
}
goals = {goal.get("figure"): goal.get("max") for goal in config.get("goal", [])}
problems = 0
for figure, bound in expected.items():
    if goals.get(figure) != bound:
        print(f"eco goals: FAIL {figure} has the bound {goals.get(figure)} in {config_path}, the patch sets {bound}")
        problems += 1
    else:
        print(f"eco goals: {figure} at most {bound}, as the patch sets")

# Every removed cell of the patch is listed under frozen.except, and nothing else
listed = set(config.get("frozen", {}).get("except", []))
removed = set(cell["name"] for cell in patch["cells_removed"])
if listed != removed:
    print(f"eco goals: FAIL frozen.except lists {sorted(listed - removed)} beyond the patch and misses {sorted(removed - listed)}")
    problems += 1
else:
    print(f"eco goals: frozen.except lists the {len(removed)} removed cells")
if problems:
    fail(f"{problems} problems")
