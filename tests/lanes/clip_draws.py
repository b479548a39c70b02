#!/usr/bin/env python3
"""Clip rate of the three clip mixes over many draws, on pac, pac2 and three lanes.

clip_draws.py --draws N [--check-draws M] [--margin F] --out DIR --simulate COMMAND [--jobs J]
              [--table FILE]

Writes N draws of each mix (generator seeds 1 to N, each with its own planes and positions, built
as the testbench's clip mix cases are), runs the testbench's clip mix run on each draw and each
design through COMMAND, and writes a table of the lowest, median and highest figure of each design
and mix, the draws above 5.0 lane-cycles an interpolated vertex, and a bound: the highest figure
of the N draws times 1 + F (F = 0.05 unless given), rounded up to the next tenth. M further draws
(seeds N + 1 to N + M) then test the bound: the table gives their highest figure and how many of
them exceed the bound, and the study fails if any does.

COMMAND is called as: COMMAND CACHE LOG DEFINES FILES -- PLUSARGS, with DEFINES a comma-separated
list (or '-') and FILES a file that lists the sources. A run counts only if its log gives the
figure and has no error other than the clip figure's own; any other error, a missing log or a
missing figure fails the study.
"""

import argparse
import concurrent.futures
import contextlib
import io
import json
import math
import os
import re
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import gen_cases  # noqa: E402

TARGET = 5.0
MIXES = (0, 1, 2)

# Each design: label, design file, the testbench's defines
DESIGNS = (
    ("pac, one lane", "designs/pac_clipmix.json"),
    ("pac2, two lanes", "designs/pac2_clipmix.json"),
    ("pac, LANES = 3", "designs/pac_lanes3_clipmix.json"),
)


def design_sources(path):
    """Sources and defines of a design file's testbench."""
    design = json.load(open(os.path.join(ROOT, path)))
    files = [os.path.join(ROOT, name) for name in design["files"] + design["bench"]["files"]]
    files += [os.path.join(ROOT, "rtl", "macro_models", f"{name}.sv") for name in design["macros"]]
    defines = sorted(set(design.get("defines", []) + design["bench"].get("defines", [])))
    return files, defines


def generate_draw(cases, seed):
    """Write every mix of one draw into its folder."""
    folder = os.path.join(cases, f"draw_{seed}")
    for mix in MIXES:
        if not os.path.exists(os.path.join(folder, f"clipmix{mix}", "header.hex")):
            with contextlib.redirect_stdout(io.StringIO()):
                case = gen_cases.build_clip_mix(mix, seed)
                case.write(gen_cases.Path(folder))
    return seed


def generate(seeds, cases, jobs):
    """Write every draw of every mix, one folder a draw, in side-by-side processes."""
    with concurrent.futures.ProcessPoolExecutor(jobs) as pool:
        list(pool.map(generate_draw, [cases] * len(seeds), seeds, chunksize=8))


FIGURE = re.compile(r"^FIGURE clip_mix(\d)_lane_cycles_per_vertex ([0-9.]+)$")


def read_run(log, mix):
    """The figure of one run, and the reasons that it does not count."""
    if not os.path.exists(log):
        return None, ["no log"]
    figure = None
    problems = []
    name = f"clipmix{mix}"
    figure_error = re.compile(rf"^ERROR\b.*\[\d+\] {name}: clipping mix {mix} takes [0-9.]+ lane-cycles an "
                              rf"interpolated vertex, above 5\.0$")
    figure_errors = 0
    passed = False
    counted = None
    for line in open(log, errors="replace"):
        line = line.rstrip("\n")
        match = FIGURE.match(line)
        if match:
            if int(match.group(1)) != mix or figure is not None:
                problems.append(f"unexpected figure line: {line}")
            figure = float(match.group(2))
            continue
        if line == "BENCH PASS":
            passed = True
            continue
        if line == "BENCH FAIL":
            continue
        count = re.fullmatch(rf"{name}: (\d+) errors", line.strip())
        if count:
            counted = int(count.group(1))
            continue
        if figure_error.search(line):
            figure_errors += 1
            continue
        if re.search(r"error|assert|fatal", line, re.IGNORECASE) and "warning" not in line.lower():
            problems.append(line.strip())
    if figure is None:
        problems.append("no figure")
    elif figure > TARGET and (figure_errors != 1 or counted != 1):
        problems.append("figure above 5.0 without the testbench's own error for it")
    elif figure <= TARGET and (not passed or figure_errors):
        problems.append("figure within 5.0 but the run did not pass")
    return figure, problems


def bound_of(highest, margin):
    """The bound of a highest figure: times 1 + margin, rounded up to the next tenth."""
    return math.ceil(round(highest * (1 + margin) * 10, 6)) / 10


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--draws", type=int, default=2000, help="draws that set the bound")
    parser.add_argument("--check-draws", type=int, default=0, help="further draws that test it")
    parser.add_argument("--margin", type=float, default=0.05, help="the bound's margin over the highest")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="command that runs one simulation")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--table", help="write the table here as well")
    arguments = parser.parse_args()
    if arguments.draws < 1 or arguments.check_draws < 0 or arguments.margin < 0:
        sys.exit("clip_draws.py: --draws must be at least 1, --check-draws and --margin at least 0")

    out = os.path.abspath(arguments.out)
    cases = os.path.join(out, "cases")
    total = arguments.draws + arguments.check_draws
    seeds = list(range(1, total + 1))
    generate(seeds, cases, arguments.jobs)

    jobs = []
    for index, (label, path) in enumerate(DESIGNS):
        files, defines = design_sources(path)
        folder = os.path.join(out, f"design_{index}")
        os.makedirs(folder, exist_ok=True)
        filelist = os.path.join(folder, "files.f")
        with open(filelist, "w") as handle:
            handle.write("\n".join(files) + "\n")
        for seed in seeds:
            for mix in MIXES:
                log = os.path.join(folder, f"draw_{seed}_clipmix{mix}.log")
                if os.path.exists(log):
                    os.remove(log)
                command = arguments.simulate.split() + [
                    os.path.join(folder, "cache"), log, ",".join(defines) or "-", filelist, "--",
                    f"+test=clipmix{mix}", "+seed=13", f"+cases={os.path.join(cases, f'draw_{seed}')}"]
                jobs.append((index, seed, mix, log, command))

    # The first run of each design builds its cache alone, then the rest run side by side
    def run(job):
        subprocess.call(job[4], cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        return job

    first = {}
    for job in jobs:
        first.setdefault(job[0], job)
    for job in first.values():
        run(job)
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        list(pool.map(run, [job for job in jobs if job is not first[job[0]]]))

    figures = {}
    failures = []
    for index, seed, mix, log, _ in jobs:
        figure, problems = read_run(log, mix)
        if problems:
            failures.append(f"{DESIGNS[index][0]}, mix {mix}, draw {seed}: {'; '.join(problems)} ({log})")
        else:
            figures.setdefault((index, mix, seed > arguments.draws), []).append((figure, seed))

    check = arguments.check_draws
    lines = [
        f"Clip rate over {arguments.draws} draws of each clip mix (generator seeds 1 to {arguments.draws}), in",
        "lane-cycles an interpolated vertex, and the bound that they set: the highest figure times",
        f"{1 + arguments.margin:g}, rounded up to the next tenth.",
    ]
    if check:
        lines.append(f"Then {check} further draws (seeds {arguments.draws + 1} to {total}): their highest figure and "
                     "the draws above the bound.")
    lines += [
        "Written by tests/lanes/clip_draws.py; do not edit.",
        "",
        f"{'Design':<17} {'Mix':>3} {'Draws':>5} {'Lowest':>7} {'Median':>7} {'Highest':>7} {'Seed':>5} "
        f"{'Above 5.0':>9} {'Bound':>5}" + (f" {'Further':>7} {'Highest':>7} {'Seed':>5} {'Above':>5}" if check else ""),
    ]
    exceeded = []
    for index, (label, _) in enumerate(DESIGNS):
        for mix in MIXES:
            values = sorted(figures.get((index, mix, False), []))
            further = sorted(figures.get((index, mix, True), []))
            if len(values) != arguments.draws or len(further) != check:
                failures.append(f"{label}, mix {mix}: {len(values) + len(further)} of {total} draws counted")
                continue
            highest, seed = values[-1]
            bound = bound_of(highest, arguments.margin)
            above = sum(1 for value, _ in values if value > TARGET)
            line = (f"{label:<17} {mix:>3} {len(values):>5} {values[0][0]:>7.3f} "
                    f"{statistics.median(v for v, _ in values):>7.3f} {highest:>7.3f} {seed:>5} "
                    f"{above:>9} {bound:>5.1f}")
            if check:
                over = [(value, seed) for value, seed in further if value > bound]
                line += f" {len(further):>7} {further[-1][0]:>7.3f} {further[-1][1]:>5} {len(over):>5}"
                exceeded += [f"{label}, mix {mix}, draw {seed}: {value:.3f} above the bound {bound:.1f}"
                             for value, seed in over]
            lines.append(line)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    for failure in failures:
        print(f"clip_draws.py: {failure}")
    if failures:
        print(f"CLIP DRAWS FAIL: {len(failures)} runs or mixes not counted")
        return 1
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(text)
    for line in exceeded:
        print(f"clip_draws.py: {line}")
    if exceeded:
        print(f"CLIP DRAWS FAIL: {len(exceeded)} further draws above their bound")
        return 1
    print("CLIP DRAWS DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
