#!/usr/bin/env python3
# Hold buffers of a layout by the kind of endpoint they serve

import argparse
import collections
import re
import sys

from check_gating import OUTPUT_PINS, read_def

HOLD_NAME = re.compile(r"^hold")
FLOP = re.compile(r"^(SDF|DFF)")


def lef_areas(paths):
    areas = {}
    macro = None
    for path in paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    print(f"hold_classes: reading {options.def_file}")
    masters, nets = read_def(options.def_file)
    areas = lef_areas(options.lef)
    pin_net = {}
    driver = {}
    loads = collections.defaultdict(list)
    for net, terms in nets.items():
        for instance, pin in terms:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                driver[net] = ("PIN", pin)
            elif pin in OUTPUT_PINS:
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    # Follow a net back through buffers to its source: an input port, or a cell's output
    def source_of(net):
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            instance, pin = driver[net]
            if instance == "PIN":
                return "port"
            if not re.match(r"^(BUF|HB)", masters[instance]):
                return "cell"
            net = pin_net.get((instance, "A"))
        return "cell"

    # Class of each hold buffer by the endpoints behind it, through further hold buffers
    counts = collections.Counter()
    area = collections.Counter()
    holds = [name for name in masters if HOLD_NAME.match(name)]
    if not holds:
        sys.exit("hold_classes: FAIL, no hold buffers found")
    for name in holds:
        ends = set()
        pending = [pin_net.get((name, "Y"))]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads[net]:
                master = masters.get(instance, "")
                if HOLD_NAME.match(instance) or master.startswith(("BUF", "HB")):
                    pending.append(pin_net.get((instance, "Y")))
                elif master.startswith("fakeregfile"):
                    ends.add("macro inputs")
                elif FLOP.match(master) and pin == "SI":
                    ends.add("scan-in paths")
                elif FLOP.match(master) and pin == "SE":
                    ends.add("scan enable")
                else:
                    ends.add("others")
        # An input port's path counts as a port input, whatever its endpoints
        start = pin_net.get((name, "A"))
        if source_of(start) == "port":
            kind = "port inputs"
        elif "macro inputs" in ends:
            kind = "macro inputs"
        elif "scan-in paths" in ends:
            kind = "scan-in paths"
        elif "scan enable" in ends:
            kind = "scan enable"
        else:
            kind = "others"
        counts[kind] += 1
        area[kind] += areas.get(masters[name], 0.0)

    print(f"{'Class':16s} {'Buffers':>8s} {'Area um2':>9s}")
    for kind in ("macro inputs", "port inputs", "scan-in paths", "scan enable", "others"):
        print(f"{kind:16s} {counts[kind]:8d} {area[kind]:9.1f}")
    print(f"{'Total':16s} {sum(counts.values()):8d} {sum(area.values()):9.1f}")


if __name__ == "__main__":
    main()
