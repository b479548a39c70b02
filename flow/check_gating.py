#!/usr/bin/env python3
# Clock gating check

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TREE_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
FLOP = re.compile(r"^(SDF|DFF)")
MAX_DIRECT = 10
MAX_ENABLE_FANOUT = 64


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                current = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[clean(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = clean(words[1])
                    nets[current] = []
                    words = words[2:]
                if current is None:
                    continue
                ended = False
                for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)|(\+)|(;)", " ".join(words)):
                    if found.group(3) or found.group(4):
                        ended = True
                        break
                    nets[current].append((clean(found.group(1)), found.group(2)))
                if ended:
                    current = None
    return masters, nets


def read_patterns(path):
    patterns = []
    with open(path) as text:
        for line in text:
            line = line.strip()
            if line and not line.startswith("#"):
                patterns.append(line.replace("/", "."))
    return patterns


def matches(instance, pattern):
    if instance == pattern or instance.startswith(pattern + "."):
        return True
    rest = instance[len(pattern):] if instance.startswith(pattern) else None
    return rest is not None and (rest.startswith("[") or rest.startswith("$"))


def unit_of(instance):
    parts = instance.split(".")
    if parts[0] == "u_clipper" and len(parts) > 2 and parts[1].startswith(("gen_lane", "u_")):
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--ungated", required=True)
    options = parser.parse_args()

    print(f"check_gating: reading {options.def_file}")
    masters, nets = read_def(options.def_file)
    if not masters or not nets:
        sys.exit("check_gating: FAIL, no components or nets read")
    patterns = read_patterns(options.ungated)

    # Driver of each net, and the net on each instance's pin
    driver = {}
    pin_net = {}
    for net, terms in nets.items():
        for instance, pin in terms:
            pin_net[(instance, pin)] = net
            if instance != "PIN" and pin in OUTPUT_PINS:
                driver[net] = instance

    # Trace each flop's clock back to a port, counting the clock gates on the way
    def gates_above(net):
        gates = []
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            cell = driver[net]
            master = masters[cell]
            if master.startswith("ICG"):
                gates.append(cell)
                net = pin_net.get((cell, "CLK"))
            elif TREE_CELL.match(master):
                net = pin_net.get((cell, "A"))
            else:
                break
        return gates

    failures = []
    flops = collections.Counter()
    behind_design = collections.Counter()
    behind_inferred = collections.Counter()
    for cell, master in masters.items():
        if not FLOP.match(master):
            continue
        unit = unit_of(cell)
        flops[unit] += 1
        clock_net = pin_net.get((cell, "CLK"))
        if clock_net is None:
            failures.append(f"{cell} has no clock net")
            continue
        gates = gates_above(clock_net)
        if len(gates) > 1:
            failures.append(f"{cell} is behind {len(gates)} clock gates in series: {', '.join(gates)}")
        for gate in gates:
            if "clockgate$" in gate:
                behind_inferred[unit] += 1
                for pattern in patterns:
                    if matches(cell, pattern):
                        failures.append(f"{cell} is listed ungated ({pattern}) but lies behind {gate}")
            else:
                behind_design[unit] += 1

    # A gate that drives flops without a tree must drive more than ten
    gate_count = 0
    for cell, master in masters.items():
        if not master.startswith("ICG"):
            continue
        gate_count += 1
        net = pin_net.get((cell, "GCLK"))
        loads = [term for term in nets.get(net, []) if term[0] != cell and term[0] != "PIN"]
        direct_flops = [term for term in loads if FLOP.match(masters.get(term[0], ""))]
        buffers = [term for term in loads if TREE_CELL.match(masters.get(term[0], ""))]
        if not loads:
            failures.append(f"clock gate {cell} drives nothing")
        elif direct_flops and not buffers and len(direct_flops) <= MAX_DIRECT:
            failures.append(f"clock gate {cell} drives {len(direct_flops)} flops with no buffer")

    # scan_en reaches every scan flop and gate test enable through a buffer tree
    loads_of = collections.defaultdict(list)
    for net, terms in nets.items():
        for instance, pin in terms:
            if instance != "PIN" and pin not in OUTPUT_PINS:
                loads_of[net].append((instance, pin))
    enable_nets = [net for net, terms in nets.items() if ("PIN", "scan_en") in terms]
    if len(enable_nets) != 1:
        failures.append(f"scan_en is on {len(enable_nets)} nets")
    else:
        # Repair may put inverter pairs into the tree, so each net carries whether it is inverted
        pending = [(enable_nets[0], False)]
        buffers = 0
        widest = 0
        enables = 0
        inverted_enables = 0
        while pending:
            net, inverted = pending.pop()
            widest = max(widest, len(loads_of[net]))
            for instance, pin in loads_of[net]:
                master = masters.get(instance, "")
                if TREE_CELL.match(master) and pin == "A":
                    buffers += 1
                    pending.append((pin_net.get((instance, "Y")), inverted != ("INV" in master)))
                elif pin == "SE":
                    enables += 1
                    inverted_enables += inverted
        expected = sum(1 for master in masters.values() if FLOP.match(master) or master.startswith("ICG"))
        print(f"check_gating: scan_en reaches {enables} test enables through {buffers} buffers, "
              f"at most {widest} loads a net")
        if enables != expected:
            failures.append(f"scan_en reaches {enables} test enables of {expected} scan flops and clock gates")
        if inverted_enables:
            failures.append(f"scan_en reaches {inverted_enables} test enables inverted")
        if buffers == 0 or widest > MAX_ENABLE_FANOUT:
            failures.append(f"scan_en has no buffer tree: {buffers} buffers, a net with {widest} loads")

    print(f"check_gating: {gate_count} clock gates")
    print(f"{'Unit':28s} {'Flops':>7s} {'Design gate':>12s} {'Inferred':>9s} {'Gated':>7s}")
    for unit in sorted(flops):
        gated = behind_design[unit] + behind_inferred[unit]
        print(f"{unit:28s} {flops[unit]:7d} {behind_design[unit]:12d} {behind_inferred[unit]:9d} {100.0 * gated / flops[unit]:6.1f}%")
    total = sum(flops.values())
    gated = sum(behind_design.values()) + sum(behind_inferred.values())
    print(f"{'Total':28s} {total:7d} {sum(behind_design.values()):12d} {sum(behind_inferred.values()):9d} {100.0 * gated / total:6.1f}%")
    for failure in failures[:20]:
        print(f"check_gating: {failure}")
    if failures:
        sys.exit(f"check_gating: FAIL, {len(failures)} faults")
    print("check_gating: PASS")


if __name__ == "__main__":
    main()
