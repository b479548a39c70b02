#!/usr/bin/env python3
# Clock gate activity of a workload, by unit

import argparse
import collections
import re
import sys

from check_gating import FLOP, TREE_CELL, read_def, unit_of, OUTPUT_PINS

ENTRY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    rates = {}
    with open(path) as text:
        for line in text:
            found = ENTRY.match(line)
            if found:
                rates[found.group(1).replace("\\", "")] = float(found.group(2))
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--activity", required=True, help="sign-off's activity of the workload run")
    options = parser.parse_args()

    print(f"gate_activity: reading {options.def_file} and {options.activity}")
    masters, nets = read_def(options.def_file)
    rates = read_activity(options.activity)
    clock_rate = rates.get("clk")
    if not clock_rate:
        sys.exit("gate_activity: FAIL, the activity has no rate for clk")

    pin_net = {}
    driver = {}
    for net, terms in nets.items():
        for instance, pin in terms:
            pin_net[(instance, pin)] = net
            if instance != "PIN" and pin in OUTPUT_PINS:
                driver[net] = instance

    # Gate above each flop, through the tree's buffers
    def gate_of(net):
        while net in driver:
            cell = driver[net]
            if masters[cell].startswith("ICG"):
                return cell
            if not TREE_CELL.match(masters[cell]):
                return None
            net = pin_net.get((cell, "A"))
        return None

    flops = collections.Counter()
    open_cycles = collections.Counter()
    behind = collections.Counter()
    missing = 0
    for cell, master in masters.items():
        if not FLOP.match(master):
            continue
        unit = unit_of(cell)
        flops[unit] += 1
        gate = gate_of(pin_net.get((cell, "CLK")))
        if gate is None:
            open_cycles[unit] += 1.0
            continue
        clock = rates.get(f"{gate}.CLK")
        gated = rates.get(f"{gate}.GCLK")
        if not clock or gated is None:
            missing += 1
            continue
        behind[unit] += 1
        open_cycles[unit] += gated / clock
    if missing:
        sys.exit(f"gate_activity: FAIL, {missing} gated flops have no activity at their gate")

    print(f"{'Unit':28s} {'Flops':>7s} {'Gated':>7s} {'Clocked share':>14s}")
    for unit in sorted(flops):
        print(f"{unit:28s} {flops[unit]:7d} {behind[unit]:7d} {100.0 * open_cycles[unit] / flops[unit]:13.1f}%")
    total = sum(flops.values())
    print(f"{'Total':28s} {total:7d} {sum(behind.values()):7d} {100.0 * sum(open_cycles.values()) / total:13.1f}%")
    print("gate_activity: the clocked share counts each flop's clock edges over those of its clock; an ungated flop counts 100%")


if __name__ == "__main__":
    main()
