#!/usr/bin/env python3
# Summary of timing paths and endpoint slacks

import argparse
import collections
import re
import sys

EDGE_LINE = re.compile(r"^\s*(?:[-\d.]+\s+)*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
TIME_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*\S)\s*$")


def unit_of(instance):
    """Unit of an instance by its name, or None for a cell that the flow added at the top."""
    if instance.endswith(")") or "." not in instance:
        return None
    parts = instance.split(".")
    if parts[0] == "u_clipper" and len(parts) > 1 and parts[1].startswith("gen_lane"):
        return "u_clipper.lane"
    return parts[0]


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_paths(text):
    """Split an OpenSTA path report into paths and read each one's parts."""
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        kind = re.search(r"^Path Type: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not kind or not slack:
            raise ValueError(f"path {start} -> {end}: no path type or slack line")
        lines = block.splitlines()
        arrival_index = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        edges = [(i, EDGE_LINE.match(line)) for i, line in enumerate(lines)]
        edges = [(i, m) for i, m in edges if m]

        # Launch clock and data path, split at the startpoint's own pins
        start_instance = instance_of(start)
        launch = [m for i, m in edges if i < arrival_index]
        first_data = next((k for k, m in enumerate(launch) if instance_of(m.group(4)) == start_instance
                           or m.group(4) == start), None)
        if first_data is None:
            raise ValueError(f"path {start} -> {end}: startpoint not found among the pins")
        launch_arrival = None
        if launch[first_data].group(5) is not None and launch[first_data].group(4) != start:
            launch_arrival = float(launch[first_data].group(2))
            data = launch[first_data + 1:]
        else:
            data = launch[first_data:]

        # Capture clock: the last clock pin of the endpoint's register before the checks
        capture = [m for i, m in edges if i > arrival_index]
        edge_time = None
        for line in lines[arrival_index + 1:]:
            time = TIME_LINE.match(line)
            if time and "(rise edge)" in time.group(3) or time and "(fall edge)" in time.group(3):
                edge_time = float(time.group(2))
                break
        end_instance = instance_of(end)
        capture_pins = [m for m in capture if instance_of(m.group(4)) == end_instance]
        capture_arrival = None
        if capture_pins and edge_time is not None:
            capture_arrival = float(capture_pins[-1].group(2)) - edge_time

        # Cell and wire delay: a pin followed by a pin of its own cell is an input, so its delay
        # is the wire's; with no input pins in the report the wire is folded into each cell line
        cell = wire = 0.0
        depth = 0
        separated = False
        units = []
        for k, m in enumerate(data):
            delay = float(m.group(1))
            instance = instance_of(m.group(4))
            following = instance_of(data[k + 1].group(4)) if k + 1 < len(data) else None
            if k == len(data) - 1 or following == instance:
                wire += delay
                separated = separated or following == instance
            else:
                cell += delay
                if instance != start_instance:
                    depth += 1
            unit = unit_of(instance)
            if unit and (not units or units[-1] != unit):
                units.append(unit)
        paths.append(dict(start=start, end=end, kind=kind.group(1), slack=float(slack.group(1)),
                          launch=launch_arrival, capture=capture_arrival, cell=cell, wire=wire,
                          depth=depth, separated=separated, units=units))
    return paths


def show_paths(paths, count, unit_scale):
    print(f"{'Slack':>8} {'Depth':>5} {'Cell':>7} {'Wire':>7} {'Launch':>7} {'Capture':>7}  Units, start -> end")
    for path in paths[:count]:
        total = path["cell"] + path["wire"]
        if total > 0 and path["separated"]:
            cell_share = f"{100 * path['cell'] / total:.0f}%"
            wire_share = f"{100 * path['wire'] / total:.0f}%"
        else:
            cell_share, wire_share = "joint", "joint"
        launch = f"{path['launch'] * unit_scale:.1f}" if path["launch"] is not None else "port"
        capture = f"{path['capture'] * unit_scale:.1f}" if path["capture"] is not None else "port"
        print(f"{path['slack'] * unit_scale:8.1f} {path['depth']:5d} {cell_share:>7} {wire_share:>7} "
              f"{launch:>7} {capture:>7}  {' > '.join(path['units']) or '(top)'}")
        print(f"{'':46}{path['start']} -> {path['end']}")


def endpoint_slacks(table, kind):
    """Endpoint slacks of the sign-off table: (slack, endpoint, startpoint) of one kind."""
    rows = []
    with open(table) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == kind and fields[2] in ("setup", "hold", "output setup", "output hold"):
                rows.append((float(fields[4]), fields[5], fields[6] if len(fields) > 6 else ""))
    if not rows:
        raise ValueError(f"{table}: no {kind} endpoint slacks")
    return sorted(rows)


INTERFACES = (("vertex link", "vtx_"), ("slot stream", "slot_"), ("setup link", "setup_"),
              ("attribute bus", "attr_"), ("ring", "ring_"))


def interface_of(name):
    port = name.split("[")[0]
    for interface, prefix in INTERFACES:
        if port.startswith(prefix) and "/" not in name:
            return interface
    return None


def port_slacks(setup_tables, hold_tables):
    """Worst slack of paths that start at an input port or end at an output port, by interface."""
    worst = {}
    for kind, tables in (("max", setup_tables), ("min", hold_tables)):
        for table in tables:
            for slack, endpoint, startpoint in endpoint_slacks(table, kind):
                for direction, name in (("in", startpoint), ("out", endpoint)):
                    interface = interface_of(name)
                    if interface:
                        key = (interface, direction, kind)
                        worst[key] = min(worst.get(key, slack), slack)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Summarize timing paths and endpoint slacks.")
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths", help="worst paths of an OpenSTA path report")
    paths.add_argument("report")
    paths.add_argument("--count", type=int, default=10)
    paths.add_argument("--type", choices=["max", "min"], default="max")
    paths.add_argument("--scale", type=float, default=1000.0, help="report unit to ps")
    worst = commands.add_parser("worst", help="worst endpoints of a sign-off slack table")
    worst.add_argument("table")
    worst.add_argument("--kind", choices=["max", "min"], default="max")
    worst.add_argument("--count", type=int, default=10)
    worst.add_argument("--pins", action="store_true", help="print the endpoint pins alone")
    ports = commands.add_parser("ports", help="worst port slacks by interface, and the clock window they leave")
    ports.add_argument("--setup", nargs="+", required=True, help="sign-off tables for setup")
    ports.add_argument("--hold", nargs="+", required=True, help="sign-off tables for hold")
    near = commands.add_parser("near", help="endpoints near zero slack by unit")
    near.add_argument("table")
    near.add_argument("--kind", choices=["max", "min"], default="max")
    near.add_argument("--within", type=float, default=0.050, help="slack limit in ns")
    args = parser.parse_args()

    try:
        if args.command == "paths":
            with open(args.report) as source:
                found = [p for p in parse_paths(source.read()) if p["kind"] == args.type]
            if len(found) < args.count:
                raise ValueError(f"{args.report}: {len(found)} {args.type} paths, {args.count} asked for")
            show_paths(sorted(found, key=lambda p: p["slack"]), args.count, args.scale)
        elif args.command == "worst":
            for slack, endpoint, startpoint in endpoint_slacks(args.table, args.kind)[:args.count]:
                print(endpoint if args.pins else f"{slack * 1000:8.1f}  {startpoint} -> {endpoint}")
        elif args.command == "ports":
            worst = port_slacks(args.setup, args.hold)
            print(f"{'Interface':14} {'In setup':>9} {'In hold':>8} {'Out setup':>10} {'Out hold':>9}   Block clock later / earlier")
            for interface, _ in INTERFACES:
                values = [worst.get((interface, direction, kind)) for direction, kind in
                          (("in", "max"), ("in", "min"), ("out", "max"), ("out", "min"))]
                if None in values:
                    raise ValueError(f"no port path of the {interface} in every table")
                in_setup, in_hold, out_setup, out_hold = (value * 1000 for value in values)
                # A later block clock eats input hold and output setup; an earlier one the others
                later = min(in_hold, out_setup)
                earlier = min(in_setup, out_hold)
                print(f"{interface:14} {in_setup:9.1f} {in_hold:8.1f} {out_setup:10.1f} {out_hold:9.1f}   "
                      f"{later:7.1f} / {earlier:.1f}")
        else:
            rows = endpoint_slacks(args.table, args.kind)
            counts = collections.Counter(unit_of(instance_of(endpoint)) or "(top)"
                                         for slack, endpoint, _ in rows if slack < args.within)
            print(f"{sum(counts.values())} of {len(rows)} endpoints within {args.within * 1000:.0f} ps of zero slack")
            for unit, number in counts.most_common():
                print(f"{number:6d}  {unit}")
    except (OSError, ValueError, StopIteration, AttributeError) as error:
        sys.exit(f"path_summary.py: {error}")


if __name__ == "__main__":
    main()
