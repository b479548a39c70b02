#!/usr/bin/env python3
"""Testbench at two and three lanes, clip mixes of many planes on pac, pac2 and three lanes, and
clipper unit bench at one to three lanes, against the listed misses: check_lanes.py [--misses FILE]
[--signoff COMMAND]"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH_LANES = (2, 3)
UNIT_LANES = (1, 2, 3)
CLIP_MIX_DESIGNS = (("LANES 1", "pac_clipmix"), ("pac2", "pac2_clipmix"), ("LANES 3", "pac_lanes3_clipmix"))
CLIP_MIXES = 3


def run(command, log, env=None):
    """Run a command from the project's root into a log, and return its exit code."""
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as handle:
        return subprocess.call(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                               env=dict(os.environ, **(env or {})))


def bench(lanes, signoff):
    """The testbench's runs at one lane count, through the sign-off command."""
    out = os.path.join(ROOT, "build", "signoff", f"pac_lanes{lanes}")
    log = os.path.join(ROOT, "build", "lanes", f"bench_lanes{lanes}.log")
    run([signoff, "run", f"signoff/pac_lanes{lanes}.toml", "--only", "design,bench", "--out", out], log)
    failures = []
    figures = {}
    report = os.path.join(out, "report.json")
    if not os.path.exists(report):
        return [f"LANES {lanes} bench report"], figures
    checks = json.load(open(report)).get("checks", {})
    for group in ("design", "bench"):
        if group not in checks:
            failures.append(f"LANES {lanes} {group} missing")
            continue
        for item in checks[group].get("items", []):
            if item.get("status") != "pass":
                name = item.get("name", "")
                failures.append(f"LANES {lanes} {group} {name}" + figure_only(out, name))
    workload = [name for name in os.listdir(os.path.join(out, "bench"))
                if name.startswith("run.test=workload") and name.endswith(".log")] if os.path.isdir(os.path.join(out, "bench")) else []
    for name in workload:
        for line in open(os.path.join(out, "bench", name)):
            match = re.match(r"FIGURE (\w*clip\w*) ([0-9.]+)", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    if not figures:
        failures.append(f"LANES {lanes} bench clip figures")
    return failures, figures


def figure_only(out, name):
    """' clip figure' when a run's only errors are the clip figure's, so that no other error can
    pass as a listed miss."""
    log = os.path.join(out, "bench", f"run.{name[len('run/'):]}.log")
    if not name.startswith("run/") or not os.path.exists(log):
        return ""
    match = re.match(r"run/test=(\w+)", name)
    test = match.group(1) if match else ""
    if test == "workload":
        message = r"workload: clipping takes"
    elif re.fullmatch(r"clipmix\d", test):
        message = rf"{test}: clipping mix {test[-1]} takes"
    else:
        return ""
    errors = [line for line in open(log) if re.search(r"error|BENCH FAIL|assert", line, re.IGNORECASE)]
    figure = [line for line in errors
              if re.search(rf"ERROR \[\d+\] {message} [0-9.]+ lane-cycles an interpolated vertex, above 5\.0", line)]
    count = [line for line in errors if re.match(rf"{test}: {len(figure)} errors$", line.strip())]
    others = [line for line in errors if line not in figure and line not in count and not line.startswith("BENCH FAIL")]
    return " clip figure" if figure and not others else ""


def clip_mix(label, design, signoff):
    """The clip mix runs of one macro or lane count, through the sign-off command. Every run must
    print its figure, so that a run that stops early cannot pass."""
    out = os.path.join(ROOT, "build", "signoff", design)
    log = os.path.join(ROOT, "build", "lanes", f"{design}.log")
    run([signoff, "run", "signoff/clipmix.toml", "-D", f"design={design}", "--only", "design,bench", "--out", out], log)
    failures = []
    figures = {}
    report = os.path.join(out, "report.json")
    if not os.path.exists(report):
        return [f"{label} clipmix report"], figures
    checks = json.load(open(report)).get("checks", {})
    for group in ("design", "bench"):
        if group not in checks:
            failures.append(f"{label} clipmix {group} missing")
            continue
        for item in checks[group].get("items", []):
            if item.get("status") != "pass":
                name = item.get("name", "")
                failures.append(f"{label} clipmix {name}" + figure_only(out, name))
    logs = os.path.join(out, "bench")
    for name in sorted(os.listdir(logs)) if os.path.isdir(logs) else []:
        if name.startswith("run.test=clipmix") and name.endswith(".log"):
            for line in open(os.path.join(logs, name)):
                match = re.match(r"FIGURE (clip_mix\d_lane_cycles_per_vertex) ([0-9.]+)", line)
                if match:
                    figures[match.group(1)] = float(match.group(2))
    for mix in range(CLIP_MIXES):
        if f"clip_mix{mix}_lane_cycles_per_vertex" not in figures:
            failures.append(f"{label} clipmix figure of mix {mix} missing")
    return failures, figures


def unit(lanes):
    """The clipper unit bench at one lane count."""
    work = os.path.join(ROOT, "build", "unit", f"clipper_lanes{lanes}")
    log = os.path.join(ROOT, "build", "lanes", f"unit_lanes{lanes}.log")
    run(["sh", "tests/unit/clipper/run.sh"], log, {"LANES": str(lanes), "CLIPPER_TEST_DIR": work})
    failures = []
    figures = {}
    cases = 0
    case = None
    for line in open(log):
        match = re.match(r"clipper: case (\w+) \(", line)
        if match:
            case = match.group(1)
        match = re.match(r"clipper: case (\w+) (passed|FAILED) at LANES", line)
        if match:
            cases += 1
            if match.group(2) == "FAILED":
                failures.append(f"LANES {lanes} unit {match.group(1)}" + rate_only(work, match.group(1)))
        match = re.match(r"(clip_\w+) ([0-9.]+)", line)
        if match and case:
            figures[f"{case} {match.group(1)}"] = float(match.group(2))
    if cases != 6:
        failures.append(f"LANES {lanes} unit cases ({cases} of 6 ran)")
    return failures, figures


def rate_only(work, case):
    """' rate' when a unit case failed on its clip rates alone, with every fan as the model's."""
    check = os.path.join(work, case, "check.log")
    sim = os.path.join(work, case, "sim.log")
    if not (os.path.exists(check) and os.path.exists(sim)):
        return ""
    text = open(check).read()
    clean = " 0 mismatches" in text and "MISMATCH" not in text and "ERROR" not in open(sim).read()
    return " rate" if clean and "RATE MISS" in text else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--misses", default=os.path.join(ROOT, "tests", "lanes", "misses.txt"))
    parser.add_argument("--signoff", default=os.environ.get("SIGNOFF", "signoff"))
    args = parser.parse_args()

    # Listed misses, one a line: the failing item, a colon, and the reason
    listed = {}
    for line in open(args.misses):
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(":")
            listed[key.strip()] = reason.strip()

    failures = []
    figures = {}
    print("check_lanes: testbench at LANES 2 and 3, clip mixes on LANES 1, pac2 and LANES 3, "
          "clipper unit bench at LANES 1 to 3")
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        units = {lanes: pool.submit(unit, lanes) for lanes in UNIT_LANES}
        mixes = {label: pool.submit(clip_mix, label, design, args.signoff) for label, design in CLIP_MIX_DESIGNS}
        for lanes in BENCH_LANES:
            found, values = bench(lanes, args.signoff)
            failures += found
            figures.update({f"LANES {lanes} testbench {k}": v for k, v in values.items()})
            print(f"check_lanes: testbench at LANES {lanes} done, {len(found)} failing items")
        for label, future in mixes.items():
            found, values = future.result()
            failures += found
            figures.update({f"{label} clip mix {k}": v for k, v in values.items()})
            print(f"check_lanes: clip mixes on {label} done, {len(found)} failing items")
        for lanes, future in units.items():
            found, values = future.result()
            failures += found
            figures.update({f"LANES {lanes} unit {k}": v for k, v in values.items()})
            print(f"check_lanes: unit bench at LANES {lanes} done, {len(found)} failing cases")

    for name, value in sorted(figures.items()):
        print(f"  {name:62s} {value:7.3f}{'  above 5.0' if value > 5.0 else ''}")

    unexpected = [f for f in failures if f not in listed]
    passing = [key for key in listed if key not in failures]
    for failure in failures:
        print(f"check_lanes: FAIL {failure}" + (f" (listed miss: {listed[failure]})" if failure in listed else ""))
    for key in passing:
        print(f"check_lanes: listed miss now passes, take it off the list: {key}")
    for failure in unexpected:
        print(f"check_lanes: failure that is not a listed miss: {failure}")
    if unexpected or passing:
        print("CHECK LANES FAIL")
        return 1
    print(f"CHECK LANES PASS with {len(failures)} listed misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
