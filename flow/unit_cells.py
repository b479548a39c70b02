#!/usr/bin/env python3
# Cell count per unit of a flat netlist

import argparse
import collections
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
THRESHOLDS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def read_areas(files):
    areas = {}
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        cell = None
        with opener(name, "rt") as liberty:
            for line in liberty:
                found = LIBERTY_CELL.match(line)
                if found:
                    cell = found.group(1)
                    continue
                found = LIBERTY_AREA.match(line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def read_instances(netlist):
    instances = []
    in_module = False
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                in_module = True
                continue
            if line.startswith("endmodule"):
                in_module = False
                continue
            found = INSTANCE.match(line) if in_module else None
            if found and found.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
                instances.append((found.group(1), found.group(2).lstrip("\\")))
    return instances


def kind_of(master):
    if master.startswith("fakeregfile"):
        return "macro"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        return "register"
    if re.match(r"(BUF|INV|HB)", master):
        return "buffer"
    if re.match(r"TIE", master):
        return "tie"
    if re.match(r"ICG", master):
        return "clock gate"
    return "logic"


def unit_of(name, depth):
    parts = name.split(".")[:-1]
    if not parts:
        return "(top)"
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--depth", type=int, default=2)
    options = parser.parse_args()

    print(f"unit_cells: reading {options.netlist}", file=sys.stderr)
    instances = read_instances(options.netlist)
    areas = read_areas(options.liberty)
    print(f"unit_cells: {len(instances)} instances, {len(areas)} library cells", file=sys.stderr)

    counts = collections.defaultdict(collections.Counter)
    area = collections.Counter()
    threshold = collections.Counter()
    for master, name in instances:
        kind = kind_of(master)
        for depth in range(1, options.depth + 1):
            unit = unit_of(name, depth)
            if depth > 1 and unit == unit_of(name, depth - 1):
                continue
            counts[unit][kind] += 1
            if kind != "macro":
                area[unit] += areas.get(master, 0.0)
        for suffix, flavor in THRESHOLDS.items():
            if master.endswith("_ASAP7_75t" + suffix):
                threshold[flavor] += 1

    kinds = ["logic", "register", "buffer", "clock gate", "tie", "macro"]
    header = f"{'Unit':<40} {'Cells':>8} " + " ".join(f"{kind.title():>10}" for kind in kinds) + f" {'Area um2':>10}"
    print(header)
    print("-" * len(header))
    total = collections.Counter()
    total_area = 0.0
    for unit in sorted(counts):
        cells = sum(count for kind, count in counts[unit].items() if kind != "macro")
        label = "  " * unit.count(".") + unit
        row = f"{label:<40} {cells:>8} " + " ".join(f"{counts[unit][kind]:>10}" for kind in kinds)
        print(row + f" {area[unit]:>10.1f}")
        if "." not in unit:
            total.update(counts[unit])
            total_area += area[unit]
    cells = sum(count for kind, count in total.items() if kind != "macro")
    print("-" * len(header))
    print(f"{'Total':<40} {cells:>8} " + " ".join(f"{total[kind]:>10}" for kind in kinds) + f" {total_area:>10.1f}")
    flavored = sum(threshold.values())
    if flavored:
        mix = ", ".join(f"{flavor} {threshold[flavor]} ({100.0 * threshold[flavor] / flavored:.1f}%)" for flavor in THRESHOLDS.values())
        print(f"Threshold mix of standard cells: {mix}")


if __name__ == "__main__":
    main()
