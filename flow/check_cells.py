#!/usr/bin/env python3
# Hold buffer area and threshold mix of a layout

import argparse
import re
import sys

HOLD_AREA_LIMIT = 10.0
SLVT_LIMIT = 25.0
HOLD_NAME = re.compile(r"^hold")
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL"}
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")

failures = []


def judge(condition, message):
    print(f"check_cells: {'pass' if condition else 'FAIL'}: {message}")
    if not condition:
        failures.append(message)


def read_masters(files):
    masters = {}
    name = None
    for path in files:
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "area": 0.0}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:])
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def read_components(definition):
    components = []
    inside = False
    with open(definition) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if found:
                components.append((found.group(1).replace("\\", ""), found.group(2)))
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition", help="DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    masters = read_masters(options.lef)
    print(f"check_cells: reading {options.definition}")
    components = read_components(options.definition)
    judge(len(components) > 0, f"{len(components)} components in the layout")

    cells = 0
    cell_area = 0.0
    slvt = 0
    hold = 0
    hold_area = 0.0
    unknown = set()
    for name, master in components:
        if master not in masters:
            unknown.add(master)
            continue
        kind = masters[master]["class"]
        if kind.startswith("BLOCK") or kind in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(master):
            continue
        cells += 1
        cell_area += masters[master]["area"]
        if master.endswith("_SL"):
            slvt += 1
        if HOLD_NAME.match(name):
            hold += 1
            hold_area += masters[master]["area"]
    judge(not unknown, f"every master has a LEF view {sorted(unknown)[:3]}")
    if not cells:
        judge(False, "the layout holds no standard cell")
    else:
        hold_share = 100.0 * hold_area / cell_area
        judge(hold_share <= HOLD_AREA_LIMIT,
              f"{hold} hold buffers take {hold_area:.1f} um2, {hold_share:.2f}% of {cell_area:.1f} um2 of cells, "
              f"limit {HOLD_AREA_LIMIT:.0f}%")
        slvt_share = 100.0 * slvt / cells
        judge(slvt_share <= SLVT_LIMIT,
              f"{slvt} of {cells} cells are SLVT, {slvt_share:.2f}%, limit {SLVT_LIMIT:.0f}%")

    if failures:
        print(f"check_cells: FAILED {len(failures)} checks")
        sys.exit(1)
    print("check_cells: all checks passed")


if __name__ == "__main__":
    main()
