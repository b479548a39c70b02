#!/usr/bin/env python3
"""Copy of a flat netlist with one cell pin moved to another net, to show that a check fails."""

import argparse
import pathlib
import re
import sys


def instance_pattern(name):
    escaped = re.escape(name)
    return re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?" + escaped + r"\s*\()(.*?)(\);)",
                      re.MULTILINE | re.DOTALL)


def pin_net(body, pin):
    found = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
    return found.group(1).strip() if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True, help="cell whose pin is moved")
    parser.add_argument("--pin", required=True)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--net", help="net to connect the pin to")
    target.add_argument("--net-of", help="connect to the net on another cell's pin, as INSTANCE:PIN")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()

    # Find the new net
    net = args.net
    if args.net_of:
        other, other_pin = args.net_of.rsplit(":", 1)
        found = instance_pattern(other).search(text)
        if not found or not pin_net(found.group(2), other_pin):
            sys.exit(f"rewire_pin.py: no pin {other_pin} on {other}")
        net = pin_net(found.group(2), other_pin)
    if net.startswith("\\") and not net.endswith(" "):
        net += " "

    # Move the pin
    found = instance_pattern(args.instance).search(text)
    if not found:
        sys.exit(f"rewire_pin.py: no cell {args.instance} in {args.netlist}")
    old = pin_net(found.group(2), args.pin)
    if old is None:
        sys.exit(f"rewire_pin.py: {args.instance} has no connected pin {args.pin}")
    body = re.sub(r"(\.\s*" + re.escape(args.pin) + r"\s*\()\s*(\\\S+\s|[^()\s]+)\s*\)",
                  lambda match: match.group(1) + net + ")", found.group(2), count=1)
    text = text[:found.start(2)] + body + text[found.end(2):]
    pathlib.Path(args.output).write_text(text)
    print(f"rewire_pin.py: {args.instance} pin {args.pin} moved from {old} to {net.strip()} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
