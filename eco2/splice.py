# Splice of the ECO 2 nets into the base DEF

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"splice: FAIL {message}")
    sys.exit(1)


def sections(text, path):
    """Offsets of the NETS section's entries and of the COMPONENTS section."""
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.M | re.S)
    if not nets or not components:
        fail(f"{path} has no NETS or COMPONENTS section")
    return nets, components


def net_entries(body, path, count):
    """Each net's DEF entry by name, in order."""
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
    if len(entries) != count:
        fail(f"{path} declares {count} nets and holds {len(entries)}")
    return entries


def main():
    parser = argparse.ArgumentParser(description="Put the routed ECO nets into the base DEF")
    parser.add_argument("base", type=Path)
    parser.add_argument("scratch", type=Path)
    parser.add_argument("changed", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    for path in (args.base, args.scratch, args.changed):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
    base = args.base.read_text()
    scratch = args.scratch.read_text()
    changed = args.changed.read_text().split()
    if not changed:
        fail(f"{args.changed} names no net")

    # Read both designs' nets and cells
    base_nets, base_components = sections(base, args.base)
    scratch_nets, scratch_components = sections(scratch, args.scratch)
    base_entries = net_entries(base_nets.group(2), args.base, int(base_nets.group(1)))
    scratch_entries = net_entries(scratch_nets.group(2), args.scratch, int(scratch_nets.group(1)))

    # Check that the cells are the base's
    if base_components.group(0) != scratch_components.group(0):
        base_lines = set(base_components.group(2).splitlines())
        moved = [line.strip() for line in scratch_components.group(2).splitlines() if line not in base_lines]
        fail(f"the scratch design's cells differ from the base's in {len(moved)} lines, the first {moved[:1]}")

    # Replace the changed nets and add the new ones
    spliced = dict(base_entries)
    added = []
    for name in changed:
        if name not in scratch_entries:
            fail(f"the scratch design has no net {name}")
        if scratch_entries[name].count("ROUTED") == 0:
            fail(f"{name} has no wiring in the scratch design")
        if name not in base_entries:
            added.append(name)
        spliced[name] = scratch_entries[name]
    body = "".join(spliced.values())
    nets = f"NETS {len(spliced)} ;\n{body}END NETS\n"
    text = base[:base_nets.start()] + nets + base[base_nets.end():]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)

    # Check that nothing else changed
    after_nets, _ = sections(text, args.out)
    after = net_entries(after_nets.group(2), args.out, int(after_nets.group(1)))
    kept = [name for name in base_entries if name not in changed]
    if any(after[name] != base_entries[name] for name in kept):
        fail("a net that the ECO leaves alone differs from the base")
    if text[:base_nets.start()] != base[:base_nets.start()] or \
            text[after_nets.end():] != base[base_nets.end():]:
        fail("a section other than NETS differs from the base")
    print(f"splice: {len(changed) - len(added)} nets replaced and {len(added)} added ({', '.join(added)}), "
          f"{len(kept)} nets and every other section as in the base, wrote {args.out}")


if __name__ == "__main__":
    main()
