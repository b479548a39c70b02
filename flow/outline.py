#!/usr/bin/env python3
# Core outline from the synthesized netlist

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
UTILIZATION = 0.53
ASPECT = 1.6
MARGIN_Y = 4 * ROW_HEIGHT
MARGIN_X = round(ASPECT * MARGIN_Y / SITE_WIDTH) * SITE_WIDTH

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_sizes(files):
    sizes = {}
    macro = None
    for name in files:
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes


def scan_twin(master):
    # Each plain flop is swapped for the scan flop of the same drive after the floorplan
    found = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if found:
        return f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"
    return master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    print(f"outline: reading {options.netlist}", file=sys.stderr)
    sizes = read_sizes(options.lef)
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    flops = 0
    with open(options.netlist) as text:
        for line in text:
            found = INSTANCE.match(line)
            if not found or found.group(1) in KEYWORDS:
                continue
            master = scan_twin(found.group(1))
            if master != found.group(1):
                flops += 1
            if master not in sizes:
                sys.exit(f"outline: no LEF size for {master}")
            width, height = sizes[master]
            if master.startswith("fakeregfile"):
                macro_area += width * height
                macros += 1
            else:
                cell_area += width * height
                cells += 1

    # Round the height up to whole rows, then the width up to whole sites
    core_area = (cell_area + macro_area) / UTILIZATION
    rows = math.ceil(math.sqrt(core_area / ASPECT) / ROW_HEIGHT)
    sites = math.ceil(ASPECT * rows * ROW_HEIGHT / SITE_WIDTH)
    core_height = round(rows * ROW_HEIGHT, 3)
    core_width = round(sites * SITE_WIDTH, 3)
    die_width = round(core_width + 2 * MARGIN_X, 3)
    die_height = round(core_height + 2 * MARGIN_Y, 3)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    print(f"outline: {cells} cells ({flops} as scan flops) of {cell_area:.1f} um2, {macros} macros of {macro_area:.1f} um2",
          file=sys.stderr)
    print(f"outline: core {core_width} x {core_height} um, aspect {core_width / core_height:.3f}, utilization {100 * utilization:.2f}%",
          file=sys.stderr)

    with open(options.output, "w") as out:
        out.write(f"# {cells} cells of {cell_area:.1f} um2 with scan flops, {macros} macros of {macro_area:.1f} um2\n")
        out.write(f"export DIE_AREA = 0 0 {die_width} {die_height}\n")
        out.write(f"export CORE_AREA = {MARGIN_X:.3f} {MARGIN_Y:.3f} "
                  f"{MARGIN_X + core_width:.3f} {MARGIN_Y + core_height:.3f}\n")
        out.write(f"export OUTLINE_CELL_AREA = {cell_area + macro_area:.3f}\n")


if __name__ == "__main__":
    main()
