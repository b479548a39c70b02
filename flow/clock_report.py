#!/usr/bin/env python3
# Clock report by macro shape and flop group

import argparse
import collections
import csv
import re
import statistics
import sys

INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0
PORT_LIMIT = 30.0
RING_MATCH_LIMIT = 80.0
MEAN_SHIFT_LIMIT = 5.0
CORE_CLOCK = "clk"
RING_CLOCK = "ring_clk"
MACRO_SHAPES = ("fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46")

failures = []


def judge(condition, message):
    print(f"clock_report: {'pass' if condition else 'FAIL'}: {message}")
    if not condition:
        failures.append(message)


def read_arrivals(paths):
    rows = []
    for path in paths:
        with open(path) as text:
            for row in csv.DictReader(text, delimiter="\t"):
                if row["clock"] == "-":
                    judge(False, f"{row['corner']}: {row['pin']} is reached by no clock")
                    continue
                row["early"] = float(row["early"])
                row["late"] = float(row["late"])
                # Like sign-off, take the arrival midway between the early and late derated edges
                row["arrival"] = (row["early"] + row["late"]) / 2
                row["instance"] = row["pin"].rpartition("/")[0]
                rows.append(row)
    return rows


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) < 2:
        return "(top)"
    if parts[0] == "u_clipper" and parts[1].startswith("gen_lane"):
        return ".".join(parts[:2])
    return parts[0]


def groups_of(row):
    found = []
    if row["kind"] == "macro":
        found.append(f"macro {row['master']} {row['pin'].rpartition('/')[2]}")
        return found
    if row["kind"] != "flop":
        return found
    if row["port_role"] != "none":
        for edge in row["port_edges"].split(","):
            found.append(f"port registers {edge}")
    if re.match(r"u_attr_pipe\.stage1", row["instance"]):
        found.append("pass-through stage 1")
    if re.match(r"u_attr_pipe\.stage2", row["instance"]):
        found.append("pass-through stage 2")
    found.append(f"unit {unit_of(row['instance'])}")
    gate = row.get("gate", "-")
    if gate == "-":
        found.append("flops behind no gate")
    elif "clockgate$" in gate:
        found.append("flops behind inferred gates")
    else:
        found.append("flops behind design gates")
    return found


def summary(rows):
    arrivals = [row["arrival"] for row in rows]
    return (len(rows), min(arrivals), statistics.mean(arrivals), max(arrivals), max(row["late"] for row in rows))


def report_corner(corner, rows, reference):
    print(f"\nclock_report: corner {corner}")
    means = {}
    for clock in sorted({row["clock"] for row in rows}):
        clocked = [row for row in rows if row["clock"] == clock]
        flops = [row for row in clocked if row["kind"] == "flop"]
        sinks = [row for row in clocked if row["kind"] in ("flop", "macro")]
        if not flops:
            judge(False, f"{corner} {clock}: no flop is clocked")
            continue
        mean = statistics.mean(row["arrival"] for row in flops)
        means[clock] = mean

        # Groups, in ps from the clock pin
        grouped = collections.defaultdict(list)
        for row in clocked:
            for group in groups_of(row):
                grouped[group].append(row)
        print(f"clock_report: {corner} {clock}: mean flop arrival {mean:.1f} ps")
        print(f"  {'Group':34} {'Pins':>6} {'Min':>7} {'Mean':>7} {'Max':>7} {'Late max':>9} {'Mean - flop mean':>17}")
        order = sorted(grouped, key=lambda name: (not name.startswith("macro"), not name.startswith("port"),
                                                  not name.startswith("pass"), name))
        for group in order:
            count, low, average, high, late = summary(grouped[group])
            print(f"  {group:34} {count:6d} {low:7.1f} {average:7.1f} {high:7.1f} {late:9.1f} {average - mean:+17.1f}")
        count, low, average, high, late = summary(sinks)
        if reference and clock == CORE_CLOCK and corner not in reference:
            judge(False, f"{corner} {clock}: no reference arrival for this corner")
        elif reference and clock == CORE_CLOCK:
            judge(abs(mean - reference[corner]) <= MEAN_SHIFT_LIMIT,
                  f"{corner} {clock}: mean flop arrival {mean:.1f} ps is {mean - reference[corner]:+.1f} ps from the "
                  f"chip's balanced arrival of {reference[corner]:.1f} ps, limit {MEAN_SHIFT_LIMIT:.0f} ps")
        print(f"  {'all flops and macro clock pins':34} {count:6d} {low:7.1f} {average:7.1f} {high:7.1f} {late:9.1f} {average - mean:+17.1f}")

        # Insertion and skew over every flop and macro clock pin
        latest = max(sinks, key=lambda row: row["late"])
        judge(latest["late"] <= INSERTION_LIMIT,
              f"{corner} {clock}: insertion {latest['late']:.1f} ps at {latest['pin']}, limit {INSERTION_LIMIT:.0f} ps")
        first = min(sinks, key=lambda row: row["arrival"])
        last = max(sinks, key=lambda row: row["arrival"])
        judge(last["arrival"] - first["arrival"] <= SKEW_LIMIT,
              f"{corner} {clock}: skew {last['arrival'] - first['arrival']:.1f} ps over {len(sinks)} flops and macro "
              f"clock pins, from {first['pin']} to {last['pin']}, limit {SKEW_LIMIT:.0f} ps")

        # Port registers: inputs early, between the limit before the mean and the mean; outputs at or
        # after the mean, up to the limit after it
        ports = [row for row in flops if row["port_role"] != "none"]
        if not ports:
            continue
        outside = [row for row in ports if abs(row["arrival"] - mean) > PORT_LIMIT]
        worst = max(ports, key=lambda row: abs(row["arrival"] - mean))
        judge(not outside, f"{corner} {clock}: {len(outside)} of {len(ports)} port registers lie over "
              f"{PORT_LIMIT:.0f} ps from the mean, the farthest {worst['pin']} at {worst['arrival'] - mean:+.1f} ps")
        inputs = [row for row in ports if row["port_role"] in ("input", "both")]

        # Registers that capture an input port stay off the inferred clock gates, whose enables
        # would carry the port's late arrival
        gated_inputs = [row for row in inputs if "clockgate$" in row.get("gate", "-")]
        example = f", such as {gated_inputs[0]['pin']} behind {gated_inputs[0]['gate']}" if gated_inputs else ""
        judge(not gated_inputs, f"{corner} {clock}: {len(gated_inputs)} of {len(inputs)} input-port registers lie "
              f"behind an inferred clock gate{example}")
        late_inputs = [row for row in inputs if row["arrival"] > mean]
        if inputs:
            latest_input = max(inputs, key=lambda row: row["arrival"])
            judge(not late_inputs, f"{corner} {clock}: {len(late_inputs)} of {len(inputs)} input-port registers are "
                  f"clocked after the mean, the latest {latest_input['pin']} at {latest_input['arrival'] - mean:+.1f} ps")
        outputs = [row for row in ports if row["port_role"] == "output"]
        early_outputs = [row for row in outputs if row["arrival"] < mean - PORT_LIMIT]
        if outputs:
            judge(not early_outputs, f"{corner} {clock}: {len(early_outputs)} of {len(outputs)} output-port registers "
                  f"are clocked over {PORT_LIMIT:.0f} ps before the mean")

    # The ring tree matches the core tree
    if CORE_CLOCK in means and RING_CLOCK in means:
        gap = means[RING_CLOCK] - means[CORE_CLOCK]
        judge(abs(gap) <= RING_MATCH_LIMIT,
              f"{corner}: the ring tree's mean arrival is {gap:+.1f} ps from the core tree's, limit {RING_MATCH_LIMIT:.0f} ps")
    else:
        judge(False, f"{corner}: both {CORE_CLOCK} and {RING_CLOCK} must reach flops")

    # Every macro shape is on the core tree
    for shape in MACRO_SHAPES:
        pins = [row for row in rows if row["master"] == shape and row["clock"] == CORE_CLOCK]
        judge(len(pins) > 0, f"{corner}: {len(pins)} clock pins of {shape} on {CORE_CLOCK}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="+", help="tables of clock arrivals, one for each corner")
    parser.add_argument("--source", help="the layout that the tables come from, for the title")
    parser.add_argument("--reference", help="mean core clock arrival that the chip balances to, as corner=ps,...")
    options = parser.parse_args()
    reference = {}
    if options.reference:
        for item in options.reference.split(","):
            corner, _, value = item.partition("=")
            reference[corner.strip()] = float(value)

    # Title, with the layout and the tables it was made from
    print("Paikauhale-PAC clock report")
    print("Written by flow/clock_report.py from the clock arrival tables of flow/clock_arrivals.tcl"
          + (f", {options.source}." if options.source else "."))
    print("Arrivals are in ps from the clock port, midway between the early and late derated edges;")
    print("'Late max' is the latest late edge, which the insertion limit bounds.\n")

    rows = read_arrivals(options.arrivals)
    by_corner = collections.defaultdict(list)
    for row in rows:
        by_corner[row["corner"]].append(row)
    judge(len(by_corner) == len(options.arrivals), f"{len(by_corner)} corners in {len(options.arrivals)} tables")
    for corner, corner_rows in by_corner.items():
        report_corner(corner, corner_rows, reference)

    if failures:
        print(f"\nclock_report: FAILED {len(failures)} checks")
        sys.exit(1)
    print("\nclock_report: all checks passed")


if __name__ == "__main__":
    main()
