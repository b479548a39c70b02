#!/usr/bin/env python3
"""Chain order of a stitched netlist, written as an include for the scan shift bench."""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.MULTILINE)
LOCKUP = re.compile(r"^scan_lockup_(\d+)_\d+$")


# Read 'chain N flop flop ...' lines; the layout database escapes brackets in names
def read_chains(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] != "chain" or len(words) < 3:
            sys.exit(f"scan_chains.py: {path}: unexpected line '{line[:60]}'")
        chains[int(words[1])] = [name.replace("\\", "") for name in words[2:]]
    return chains


def netlist_instances(path):
    names = set()
    for name in INSTANCE.findall(pathlib.Path(path).read_text()):
        names.add(name[1:] if name.startswith("\\") else name)
    return names


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain order, one line per chain from scan input to scan output")
    parser.add_argument("netlist", help="the stitched netlist")
    parser.add_argument("-o", "--output", required=True, help="include file to write")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    count = len(chains)
    if sorted(chains) != list(range(count)):
        sys.exit(f"scan_chains.py: chains {sorted(chains)} are not numbered 0 to {count - 1}")

    # Every flop of the order must be a cell of the netlist
    instances = netlist_instances(args.netlist)
    missing = [name for order in chains.values() for name in order if name not in instances]
    if missing:
        sys.exit(f"scan_chains.py: {len(missing)} flops of the order are not in {args.netlist}, first {missing[0]}")
    lockups = [0] * count
    for name in instances:
        found = LOCKUP.match(name)
        if found and int(found.group(1)) < count:
            lockups[int(found.group(1))] += 1

    lengths = [len(chains[index]) for index in range(count)]
    offsets = [sum(lengths[:index]) for index in range(count)]
    flops = sum(lengths)
    print(f"scan_chains.py: {count} chains of {min(lengths)} to {max(lengths)} flops, {flops} in all, "
          f"{sum(lockups)} lockup latches")

    # Chain sizes, then one probe per flop in chain order
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int FLOPS = {flops};",
        f"localparam int LONGEST = {max(lengths)};",
        f"localparam int LENGTHS [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int OFFSETS [CHAINS] = '{{{', '.join(map(str, offsets))}}};",
        f"localparam int LOCKUPS [CHAINS] = '{{{', '.join(map(str, lockups))}}};",
        "",
        "wire [FLOPS-1:0] flop_state;",
        "string flop_name [FLOPS];",
        "",
    ]
    position = 0
    for index in range(count):
        for name in chains[index]:
            lines.append(f"assign flop_state[{position}] = dut.{reference(name)}.QN;")
            position += 1
    lines.append("")
    lines.append("initial begin")
    position = 0
    for index in range(count):
        for name in chains[index]:
            escaped = name.replace("\\", "\\\\").replace('"', '\\"')
            lines.append(f'  flop_name[{position}] = "{escaped}";')
            position += 1
    lines.append("end")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
