#!/usr/bin/env python3
# Protocol model runs

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
TIME_LIMIT = 300

# Each run: name, model file, constants to change, expected outcome.
# None passes. A string is the error that the run must report.
# Counterexamples are searched with the short intake, which gives the shortest traces.
RUNS = [
    ("pipeline", "pac_pipeline.m", {}, None),
    ("pipeline_short_intake", "pac_pipeline.m", {"INTAKE_DEPTH": 2}, None),
    ("pipeline_indexed_list", "pac_pipeline.m", {"SCRIPT": 1}, None),
    ("pipeline_indexed_list_commit", "pac_pipeline.m", {"SCRIPT": 1, "SCRIPT_COMMIT": 4}, None),
    ("messages", "pac_messages.m", {}, None),
    ("pipeline_no_in_flight_hold", "pac_pipeline.m", {"INTAKE_DEPTH": 2, "HOLD_IN_FLIGHT": 0},
     "intake overwrites a slot whose vertex is not released"),
    ("pipeline_write_wins", "pac_pipeline.m", {"INTAKE_DEPTH": 2, "RELEASE_WINS": 0}, "deadlock"),
    ("pipeline_release_at_take", "pac_pipeline.m", {"INTAKE_DEPTH": 2, "RELEASE_AFTER_READ": 0},
     "cache read and write of one slot in one cycle"),
    ("pipeline_retained_not_stale", "pac_pipeline.m",
     {"INTAKE_DEPTH": 2, "MARK_RETAINED_STALE": 0}, "old configuration without the stale mark"),
    ("pipeline_commit_waits_retained", "pac_pipeline.m",
     {"INTAKE_DEPTH": 2, "COMMIT_WAITS_RETAINED": 1}, "deadlock"),
    ("pipeline_commit_waits_no_valid", "pac_pipeline.m",
     {"INTAKE_DEPTH": 2, "SCRIPT": 1, "SCRIPT_COMMIT": 4, "COMMIT_WAITS_NO_VALID": 1}, "deadlock"),
    ("messages_no_in_flight_hold", "pac_messages.m", {"HOLD_IN_FLIGHT": 0},
     "vertex enters the intake for a slot that another vertex is filling"),
    ("messages_stale_accepted", "pac_messages.m", {"STALE_TO_CLIPPER": 0},
     "triangle accepted by an outcode from an old configuration"),
    ("messages_clipper_out_of_order", "pac_messages.m", {"CLIPPER_IN_ORDER": 0},
     "fan message for another triangle than the token at the head"),
    ("messages_withdrawn_applied", "pac_messages.m", {"WITHDRAWN_ABANDONED": 0},
     "core reads the holding register without a synchronized request"),
    ("messages_holding_reset", "pac_messages.m", {"HOLDING_KEPT_IN_RING_RESET": 0},
     "core applies a configuration that was never committed"),
]


def set_constants(text, constants):
    for name, value in constants.items():
        text, count = re.subn(rf"^(\s*{name}:) *-?\d+;", rf"\g<1> {value};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"constant {name} not found exactly once")
    return text


def run(name, source, constants, expected, build, threads):
    model = build / f"{name}.m"
    program = build / name
    log = build / f"{name}.log"
    model.write_text(set_constants((HERE / source).read_text(), constants))

    # Variants run on one thread without symmetry, for the shortest readable trace
    options = ["--threads", str(threads), "--pack-state", "off"]
    if expected is not None:
        options = ["--threads", "1", "--pack-state", "off", "--symmetry-reduction", "off"]
    subprocess.run(["rumur", "--quiet", *options, "--output", str(program) + ".c", str(model)], check=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", str(program), str(program) + ".c", "-lpthread"], check=True)

    start = time.monotonic()
    try:
        result = subprocess.run([str(program)], capture_output=True, text=True, timeout=TIME_LIMIT)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as timeout:
        output = (timeout.stdout or b"").decode() + f"\nstopped after {TIME_LIMIT} s\n"
    seconds = time.monotonic() - start
    log.write_text(output)

    states = re.search(r"^\s*(\d+) states, (\d+) rules fired", output, flags=re.M)
    state_count = int(states.group(1)) if states else None
    passed_model = "No error found." in output
    if expected is None:
        ok = passed_model
        outcome = "no error" if passed_model else "error or unfinished"
    else:
        ok = not passed_model and expected in output
        outcome = expected if ok else "expected error not found"
        if "error trace" in output:
            events = subprocess.run([sys.executable, str(HERE / "trace_to_case.py")], input=output,
                                    capture_output=True, text=True)
            (build / f"{name}.events").write_text(events.stdout)
    return ok, outcome, state_count, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(HERE.parent / "build" / "model"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="run only these names")
    arguments = parser.parse_args()

    if shutil.which("rumur") is None:
        print("rumur not found: install the Debian package rumur")
        return 1
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    failures = 0
    rows = []
    for name, source, constants, expected in RUNS:
        if arguments.only and name not in arguments.only:
            continue
        print(f"running {name} ...", flush=True)
        ok, outcome, states, seconds = run(name, source, constants, expected, build, arguments.threads)
        failures += 0 if ok else 1
        verdict = "pass" if ok else "FAIL"
        print(f"  {verdict}: {outcome}, {states} states, {seconds:.1f} s", flush=True)
        rows.append((name, verdict, states, seconds))

    if not rows:
        print("no run matches")
        return 1
    print()
    print(f"{'run':40} {'result':6} {'states':>12} {'seconds':>8}")
    for name, verdict, states, seconds in rows:
        print(f"{name:40} {verdict:6} {states if states is not None else '-':>12} {seconds:8.1f}")
    print()
    print(f"{len(rows) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
