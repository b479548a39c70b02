#!/usr/bin/env python3
"""Clock tree delay budget by level"""

import argparse
import collections
import csv
import statistics
import sys


def read_paths(path):
    paths = collections.OrderedDict()
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            paths.setdefault(row["sink"], []).append(row)
    if not paths:
        sys.exit(f"clock_budget.py: {path} holds no clock path")
    return paths


def budget(steps):
    """Delay of one path by part: trunk wire, root, trim, branches, gates, leaf, wire to the sink"""
    parts = collections.OrderedDict(
        (name, 0.0) for name in ("trunk wire", "trim delay", "root cell", "root wire", "branch cells",
                                 "branch wires", "gate cells", "gate wires", "leaf cell", "leaf wire"))
    for step in steps:
        wire = float(step["wire_ps"])
        cell = float(step["cell_ps"])
        kind = step["step_kind"]
        if kind == "trunk":
            parts["trunk wire"] += wire
        elif kind == "delay":
            parts["trim delay"] += cell + wire
        elif kind == "root":
            parts["root cell"] += cell
            parts["root wire"] += wire
        elif kind == "branch":
            parts["branch cells"] += cell
            parts["branch wires"] += wire
        elif kind == "gate":
            parts["gate cells"] += cell
            parts["gate wires"] += wire
        elif kind == "leaf":
            parts["leaf cell"] += cell
            parts["leaf wire"] += wire
        else:
            sys.exit(f"clock_budget.py: unknown step kind {kind!r} on {step['sink']}")
    total = sum(parts.values())
    arrival = float(steps[0]["sink_arrival_ps"])
    if abs(total - arrival) > 0.5:
        sys.exit(f"clock_budget.py: the steps of {steps[0]['sink']} add to {total:.2f} ps, "
                 f"not its arrival {arrival:.2f} ps")
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="clock_budget.tcl's table of one corner")
    args = parser.parse_args()

    # Split each path into its parts and check that they add up to the sink's arrival
    paths = read_paths(args.table)
    groups = collections.defaultdict(list)
    for sink, steps in paths.items():
        groups[steps[0]["sink_kind"]].append((sink, steps, budget(steps)))
    everything = [entry for entries in groups.values() for entry in entries]
    latest = max(everything, key=lambda entry: float(entry[1][0]["sink_arrival_ps"]))

    # Mean of each part over flops and over macro clock pins, and the latest sink
    columns = [("flops, mean", groups.get("flop", [])), ("macro pins, mean", groups.get("macro", [])),
               (f"latest ({latest[0]})", [latest])]
    names = list(latest[2].keys())
    print(f"{'part':<16}" + "".join(f"{title[:40]:>44}" for title, _ in columns))
    for name in names + ["total"]:
        cells = []
        for _, entries in columns:
            if not entries:
                cells.append(f"{'-':>44}")
                continue
            values = [sum(entry[2].values()) if name == "total" else entry[2][name] for entry in entries]
            cells.append(f"{statistics.fmean(values):>44.1f}")
        print(f"{name:<16}" + "".join(cells))

    # Depth of the paths: cells from the port to the sink, clock gates included
    print()
    depths = collections.Counter(int(entry[1][0]["depth"]) for entry in everything)
    print("cells on the path: " + ", ".join(f"{depth}: {depths[depth]}" for depth in sorted(depths)))

    # Each position from the root: how many sinks pass it, the mean cell and wire, the masters
    print()
    print(f"{'position':>8} {'sinks':>7} {'cell ps':>8} {'wire ps':>8}  masters and kinds")
    by_position = collections.defaultdict(list)
    for _, steps, _ in everything:
        for step in steps[1:]:
            by_position[int(step["position"])].append(step)
    for position in sorted(by_position):
        steps = by_position[position]
        masters = collections.Counter(step["master"].replace("_ASAP7_75t", "") for step in steps)
        kinds = collections.Counter(step["step_kind"] for step in steps)
        distinct = len({step["cell"] for step in steps})
        print(f"{position:>8} {len(steps):>7} {statistics.fmean(float(s['cell_ps']) for s in steps):>8.1f} "
              f"{statistics.fmean(float(s['wire_ps']) for s in steps):>8.1f}  {distinct} cells; "
              + ", ".join(f"{master} {count}" for master, count in masters.most_common(3))
              + "; " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))


if __name__ == "__main__":
    main()
