#!/usr/bin/env python3
# Netlist and parasitics timed again against sign-off

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
FIGURES = ["setup", "hold", "output_setup", "output_hold"]
GATE_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n', re.M)


class CheckError(Exception):
    pass


def say(text):
    print(f"check_reload: {text}", flush=True)


def pairs(items, what):
    table = {}
    for item in items:
        if "=" not in item:
            raise CheckError(f"{what} must be NAME=VALUE: {item}")
        name, value = item.split("=", 1)
        table[name] = value
    return table


def read_text(path, what):
    if not Path(path).is_file():
        raise CheckError(f"missing {what}: {path}")
    return Path(path).read_text()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: not a number: {text}")


def unconditional_gates(libraries, folder):
    # The kit's clock gates pass the clock only under a when condition, which OpenSTA turns off
    # once scan_en is held at 1, so every gated register goes untimed in mode shift. Time with
    # copies whose clock-gate arcs are unconditional, as sign-off does.
    result = []
    changed = 0
    for library in libraries.split():
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as source:
            text = source.read()
        count = len(GATE_CONDITION.findall(text))
        if count == 0:
            result.append(library)
            continue
        copy = folder / Path(library).name.removesuffix(".gz")
        copy.write_text(GATE_CONDITION.sub("", text))
        result.append(str(copy))
        changed += count
    if changed == 0:
        raise CheckError("no clock-gate arc of the kit has the expected when condition")
    return " ".join(result), changed


def signoff_figures(report, facts, mode, corner):
    # Take the worst slacks from the report and hold them against the timing facts of the same run
    figures = {}
    for figure in ("setup", "hold"):
        key = f"{figure}_slack_{mode}_{corner}_ns"
        if key not in report.get("figures", {}):
            raise CheckError(f"sign-off report has no figure {key}")
        figures[figure] = report["figures"][key] * 1000
    items = {item.get("name"): item.get("text", "") for item in
             report.get("checks", {}).get("slack", {}).get("items", [])}
    for figure in ("output_setup", "output_hold"):
        text = items.get(f"{figure}/{mode}/{corner}")
        match = re.match(r"\s*(-?[\d.]+(?:e-?\d+)?) ns", text or "")
        if not match:
            raise CheckError(f"sign-off report has no item {figure}/{mode}/{corner}")
        figures[figure] = float(match.group(1)) * 1000
    worst = {}
    for line in read_text(facts, "sign-off timing facts").splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) >= 3:
            worst[fields[1]] = number(fields[2], facts) * 1000
    for figure, analysis in (("setup", "max"), ("hold", "min")):
        if analysis not in worst:
            raise CheckError(f"{facts}: no line with the worst {figure} slack")
        if abs(worst[analysis] - figures[figure]) > 0.01:
            raise CheckError(f"{facts} and the sign-off report disagree on the worst {figure} slack "
                             f"({worst[analysis]:.1f} and {figures[figure]:.1f} ps), so they come from different runs")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--mode", action="append", required=True, help="MODE=released SDC")
    parser.add_argument("--kit-libraries", action="append", required=True, help="CORNER=LIST, space-separated")
    parser.add_argument("--signoff-timing", required=True, help="sign-off's timing folder, MODE/CORNER/sta.tsv")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    running = []
    try:
        modes = pairs(args.mode, "--mode")
        corners = pairs(args.kit_libraries, "--kit-libraries")
        # A released SDC of each mode and corner: CORNER in its name stands for the corner
        sdcs = {(mode, corner): sdc.replace("CORNER", corner) for mode, sdc in modes.items() for corner in corners}
        for path in [args.netlist, args.spef] + list(sdcs.values()):
            if not Path(path).is_file():
                raise CheckError(f"missing input: {path}")
        for libraries in corners.values():
            for library in libraries.split():
                if not Path(library).is_file():
                    raise CheckError(f"missing kit Liberty: {library}")
        report = json.loads(read_text(args.signoff_report, "sign-off report"))
        signed = {(mode, corner): signoff_figures(report, Path(args.signoff_timing) / mode / corner / "sta.tsv",
                                                  mode, corner)
                  for mode in modes for corner in corners}
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        for corner, libraries in list(corners.items()):
            folder = out / f"liberty_{corner}"
            folder.mkdir(exist_ok=True)
            corners[corner], changed = unconditional_gates(libraries, folder)
            say(f"{corner}: {changed} clock-gate arcs made unconditional in copies under {folder}")

        # Time each mode and corner in a session of its own, a few at a time
        waiting = list(signed)
        results = {}
        while waiting or running:
            while waiting and len(running) < args.jobs:
                mode, corner = waiting.pop(0)
                table = out / f"{mode}_{corner}.tsv"
                log = out / f"{mode}_{corner}.log"
                say(f"{mode} {corner}: timing {args.netlist} with {args.spef} and {sdcs[(mode, corner)]}, log {log}")
                environment = dict(os.environ, RELOAD_LIBS=corners[corner], RELOAD_NETLIST=args.netlist,
                                   RELOAD_SDC=sdcs[(mode, corner)], RELOAD_SPEF=args.spef, RELOAD_TABLE=str(table))
                command = args.sta.split() + ["-no_splash", "-exit", str(HERE / "reload_timing.tcl")]
                with open(log, "w") as output:
                    process = subprocess.Popen(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
                running.append((process, mode, corner, table, log))
            process, mode, corner, table, log = running.pop(0)
            if process.wait() != 0:
                tail = Path(log).read_text().splitlines()[-20:]
                raise CheckError(f"{mode} {corner}: the timing session stopped with exit code "
                                 f"{process.returncode}:\n" + "\n".join(tail))
            rows = {}
            for line in read_text(table, "timing table").splitlines():
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split("\t")
                if len(fields) != 4 or fields[0] not in FIGURES:
                    raise CheckError(f"{table}: cannot parse line: {line}")
                if fields[1] == "none":
                    raise CheckError(f"{mode} {corner}: no path for {fields[0]}")
                rows[fields[0]] = (number(fields[1], table), fields[2], fields[3])
            if set(rows) != set(FIGURES):
                raise CheckError(f"{table}: expected the figures {', '.join(FIGURES)}")
            results[(mode, corner)] = rows
            say(f"{mode} {corner}: done")
    except CheckError as error:
        print()
        say(f"error: {error}")
        print("FAIL check_reload: the check could not run")
        return 1
    except Exception as error:
        print()
        say(f"stopped on {type(error).__name__}: {error}")
        print("FAIL check_reload: the check could not run")
        return 1
    finally:
        for process, *_ in running:
            if process.poll() is None:
                process.terminate()

    # Compare with sign-off
    failures = []
    print()
    print(f"Worst slack in ps, the released views timed again against sign-off (tolerance {args.tolerance:g} ps)")
    print(f"{'mode':6} {'corner':6} {'figure':13} {'views':>8} {'sign-off':>9} {'difference':>10}  "
          f"worst path on the views")
    for (mode, corner), rows in results.items():
        for figure in FIGURES:
            slack, start, end = rows[figure]
            reference = signed[(mode, corner)][figure]
            difference = slack - reference
            print(f"{mode:6} {corner:6} {figure:13} {slack:8.1f} {reference:9.1f} {difference:+10.1f}  "
                  f"{start} to {end}")
            if abs(difference) > args.tolerance:
                failures.append(f"{mode} {corner} {figure}: {slack:.1f} ps on the views, {reference:.1f} ps at "
                                f"sign-off")
    print()
    for failure in failures:
        say(failure)
    if failures:
        print(f"FAIL check_reload: {len(failures)} figure(s) outside the tolerance of {args.tolerance:g} ps")
        return 1
    print(f"PASS check_reload: every figure within {args.tolerance:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
