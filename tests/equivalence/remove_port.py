#!/usr/bin/env python3
"""Copy of a flat netlist with output ports turned into internal wires."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to take off")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        sys.exit(f"remove_port.py: no module {args.top} in {args.netlist}")

    # Drop each port from the header
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"remove_port.py: {args.top} has no port {missing[0]}")
    kept = [name for name in ports if name not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declare each as a wire
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.MULTILINE)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_port.py: no output declaration of {port}")

    pathlib.Path(args.output).write_text(text)
    print(f"remove_port.py: {', '.join(args.port)} taken off {args.top} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
