#!/usr/bin/env python3
"""Differing points of a paired proof against the registers that an RTL patch assigns."""

import argparse
import json
import re
import sys
from pathlib import Path

ASSIGNMENT = re.compile(r"^\s*(?:assign\s+)?(\w+)\s*(?:\[[^\]]*\]\s*)*(?:<=|=)(?!=)")
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INDEX = re.compile(r"\[\d+\]$")


def fail(message):
    print(f"patch points: FAIL {message}")
    sys.exit(1)


def patched_lines(patch):
    """Changed lines of each file of a unified patch, without the file headers."""
    changes = {}
    current = None
    for line in Path(patch).read_text().splitlines():
        if line.startswith("+++ "):
            current = re.sub(r"^[ab]/", "", line[4:].split("\t")[0].strip())
            changes[current] = []
        elif line.startswith("--- ") or current is None:
            continue
        elif line[:1] in "+-":
            changes[current].append(line[1:])
    return changes


def instance_paths(sources, top):
    """Instance paths from the top of every module that the sources define."""
    children = {}
    for source in sources:
        text = re.sub(r"//.*", "", Path(source).read_text())
        for body in re.split(r"^\s*endmodule\b", text, flags=re.M):
            name = MODULE.search(body)
            if name:
                children[name.group(1)] = body[name.end():]
    defined = set(children)
    edges = {module: [(kind, inst) for kind, inst in INSTANCE.findall(body) if kind in defined]
             for module, body in children.items()}
    paths = {top: [""]}
    queue = [top]
    while queue:
        module = queue.pop()
        for kind, inst in edges.get(module, []):
            new = [f"{prefix}{inst}." for prefix in paths[module]]
            if kind not in paths:
                queue.append(kind)
            paths.setdefault(kind, []).extend(new)
    return paths


def register(point):
    """Register name of a compare point such as u_a.q$_DFFE_PP_:data or u_a.v[3]$_DFF_P_:clear."""
    name = point.rsplit(":", 1)[0]
    name = CELL_SUFFIX.sub("", name)
    while INDEX.search(name):
        name = INDEX.sub("", name)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the paired proof")
    parser.add_argument("patch", help="RTL patch")
    parser.add_argument("sources", help="source list of the patched RTL")
    parser.add_argument("--top", default="bbm_chip")
    args = parser.parse_args()

    # Collect the registers that the patch assigns
    sources = Path(args.sources).read_text().split()
    paths = instance_paths(sources, args.top)
    touched = set()
    for file, lines in patched_lines(args.patch).items():
        matches = [source for source in sources if source.endswith("/" + file) or source == file]
        if len(matches) != 1:
            fail(f"{file} of the patch is {len(matches)} times in {args.sources}")
        modules = MODULE.findall(Path(matches[0]).read_text())
        if len(modules) != 1:
            fail(f"{matches[0]} defines {len(modules)} modules")
        if modules[0] not in paths:
            fail(f"module {modules[0]} is not instantiated below {args.top}")
        for line in lines:
            code = line.split("//")[0].strip()
            if not code:
                continue
            target = ASSIGNMENT.match(code)
            if not target:
                fail(f"cannot tell what this changed line of {file} assigns: {code}")
            for prefix in paths[modules[0]]:
                touched.add(prefix + target.group(1))
    if not touched:
        fail(f"{args.patch} assigns no register")
    print(f"patch points: the patch assigns {', '.join(sorted(touched))}")

    # Read the differing points
    report = json.loads(Path(args.report).read_text())
    comparison = report.get("comparison", {})
    differences = comparison.get("differences", [])
    if report.get("verdict") != "NOT-EQUIVALENT":
        fail(f"the verdict is {report.get('verdict')}, not NOT-EQUIVALENT")
    if not differences:
        fail("the report lists no differing point")
    if comparison.get("differences_truncated") or comparison.get("differences_found") != len(differences):
        fail(f"the report lists {len(differences)} of {comparison.get('differences_found')} differing points")
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        fail(f"{comparison.get('compare_points_compared')} of {comparison.get('compare_points_comparable')} "
             "compare points were compared")

    # Check each point against the patch
    outside = []
    print(f"patch points: {len(differences)} differing points of "
          f"{comparison.get('compare_points_compared')} compared")
    print("  golden | candidate | register | in the patch")
    for difference in differences:
        names = {register(difference.get("golden", "")), register(difference.get("candidate", ""))}
        inside = len(names) == 1 and names <= touched
        print(f"  {difference.get('golden')} | {difference.get('candidate')} | {' '.join(sorted(names))} | "
              f"{'yes' if inside else 'no'}")
        if not inside:
            outside.append(difference.get("candidate"))
    if outside:
        fail(f"{len(outside)} differing points lie outside the patched registers: {', '.join(outside)}")
    quiet = touched - {register(difference["candidate"]) for difference in differences}
    if quiet:
        print(f"patch points: patched registers without a differing point: {', '.join(sorted(quiet))}")
    print(f"patch points: PASS, every differing point is a register that {args.patch} assigns")


if __name__ == "__main__":
    main()
