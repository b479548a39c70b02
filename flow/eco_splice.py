#!/usr/bin/env python3
"""Splice the changed nets of an ECO route into a copy of the start DEF."""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)")
SECTION = re.compile(r"^NETS\s+(\d+)\s*;")


# The NETS section's entries by name, and the lines around them
def read_nets(path):
    with open(path) as stream:
        lines = stream.readlines()
    start = next((i for i, line in enumerate(lines) if SECTION.match(line)), None)
    if start is None:
        sys.exit(f"eco_splice.py: {path} has no NETS section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith("END NETS")), None)
    if end is None:
        sys.exit(f"eco_splice.py: {path} has no end of its NETS section")

    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        if name is None:
            match = ENTRY.match(line)
            if not match:
                sys.exit(f"eco_splice.py: {path}: unexpected line in NETS: {line.strip()[:60]}")
            name = match.group(1)
            entries[name] = []
            order.append(name)
        entries[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        sys.exit(f"eco_splice.py: {path}: net {name} has no end")
    return lines, start, end, entries, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed the changed nets")
    parser.add_argument("--changed", required=True, help="table of the changed nets, name first")
    parser.add_argument("--output", required=True, help="patched DEF to write")
    args = parser.parse_args()

    with open(args.changed) as stream:
        changed = [line.split("\t")[0] for line in stream if line.strip()]
    if not changed:
        sys.exit(f"eco_splice.py: {args.changed} names no net")

    lines, start, end, entries, order = read_nets(args.start)
    _, _, _, routed, _ = read_nets(args.routed)

    # Replace each changed net, and add the new ones at the end of the section
    missing = [name for name in changed if name not in routed]
    if missing:
        sys.exit(f"eco_splice.py: the routed DEF has no regular net {', '.join(missing)}")
    added = [name for name in changed if name not in entries]
    for name in changed:
        entries[name] = routed[name]
    order += added

    with open(args.output, "w") as output:
        output.writelines(lines[:start])
        output.write(f"NETS {len(order)} ;\n")
        for name in order:
            output.writelines(entries[name])
        output.writelines(lines[end:])
    print(f"eco_splice.py: {len(changed) - len(added)} nets replaced and {len(added)} added, "
          f"{len(order)} nets in {args.output}")


if __name__ == "__main__":
    main()
