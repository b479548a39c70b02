#!/usr/bin/env python3
"""Peak memory of a command and all its descendants.

memory_peak.py --log FILE -- command [args...]
"""

import argparse
import os
import subprocess
import sys
import time


def tree_rss(root):
    """Resident memory in bytes of a process and every live descendant."""
    children = {}
    rss = {}
    page = os.sysconf("SC_PAGE_SIZE")
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stream:
                fields = stream.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as stream:
                resident = int(stream.read().split()[1]) * page
        except (OSError, IndexError, ValueError):
            continue
        pid = int(entry)
        children.setdefault(int(fields[1]), []).append(pid)
        rss[pid] = resident
    total = 0
    largest = (0, 0)
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        if rss.get(pid, 0) > largest[1] and pid != root:
            largest = (pid, rss[pid])
        stack.extend(children.get(pid, []))
    return total, largest


def command_name(pid):
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as stream:
            return stream.read().replace(b"\0", b" ").decode(errors="replace")[:120]
    except OSError:
        return "?"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--interval", type=float, default=0.5)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    # Sample the whole process tree, since the checks run their tools side by side
    start = time.time()
    process = subprocess.Popen(command)
    peak = 0
    peak_time = 0.0
    peak_process = ""
    samples = 0
    while process.poll() is None:
        total, (pid, _) = tree_rss(process.pid)
        samples += 1
        if total > peak:
            peak = total
            peak_time = time.time() - start
            peak_process = command_name(pid) if pid else ""
        time.sleep(args.interval)
    elapsed = time.time() - start

    # Report the peak, and fail with the command
    line = (f"memory_peak.py: {' '.join(command)}: peak {peak / 2**30:.2f} GiB at {peak_time:.0f} s "
            f"of {elapsed:.0f} s, {samples} samples, exit {process.returncode}; largest process then: {peak_process}")
    print(line)
    with open(args.log, "a") as stream:
        stream.write(line + "\n")
    if samples == 0:
        print("memory_peak.py: no sample taken", file=sys.stderr)
        return 1
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
