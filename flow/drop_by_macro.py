#!/usr/bin/env python3
"""Static drop, current and grid resistance of each macro, from sign-off's drop analysis.

drop_by_macro.py --def FINAL.def --lef MACRO.lef ... --voltage VDD.voltage.csv --current VDD.current.csv

For each macro: the worst drop at its supply terminal, the current that enters it through the
vias from M4 to M5 inside its outline (its rails are on M4, the macro grid's straps on M5), and
their ratio, the grid's effective resistance as the macro sees it.
"""

import argparse
import csv
import re
import sys
from pathlib import Path


def fail(text):
    sys.exit(f"drop_by_macro.py: {text}")


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        fail("no macro size in the LEFs")
    return sizes


def placed_macros(def_path, sizes):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"{def_path}: no UNITS")
    scale = float(units.group(1))
    macros = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        macros[name.replace("\\", "")] = (master, left, bottom, left + width, bottom + height)
    if not macros:
        fail(f"{def_path}: no placed macro of the LEFs' masters")
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--voltage", required=True)
    parser.add_argument("--current", required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="V")
    args = parser.parse_args()

    macros = placed_macros(args.def_path, macro_sizes(args.lef))
    drops = {}
    with open(args.voltage) as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            if name in macros:
                drop = args.supply - float(row["Voltage"])
                drops[name] = max(drop, drops.get(name, drop))
    missing = sorted(set(macros) - set(drops))
    if missing:
        fail(f"{args.voltage}: no voltage for macros {missing[:5]}")

    currents = dict.fromkeys(macros, 0.0)
    vias = 0
    with open(args.current) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if len(header) != 7 or not header[0].startswith("Node0"):
            fail(f"{args.current}: unexpected header {header}")
        for layer0, x0, y0, layer1, x1, y1, current in reader:
            if {layer0, layer1} != {"M4", "M5"}:
                continue
            vias += 1
            x, y = float(x0), float(y0)
            for name, (_, left, bottom, right, top) in macros.items():
                if left <= x <= right and bottom <= y <= top:
                    currents[name] += abs(float(current))
                    break
    if vias == 0:
        fail(f"{args.current}: no via from M4 to M5")

    print("macro\tmaster\tx_um\ty_um\tdrop_mV\tcurrent_mA\tresistance_ohm")
    for name in sorted(macros, key=lambda item: -drops[item]):
        master, left, bottom, _, _ = macros[name]
        current = currents[name]
        resistance = f"{drops[name] / current:.3f}" if current > 0 else "none"
        print(f"{name}\t{master}\t{left:.3f}\t{bottom:.3f}\t{drops[name] * 1e3:.3f}\t{current * 1e3:.3f}\t{resistance}")


if __name__ == "__main__":
    main()
