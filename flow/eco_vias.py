#!/usr/bin/env python3
"""Via cuts by layer in a DEF against those in its GDS."""

import argparse
import collections
import re
import sys

import klayout.db as db

# Words that may follow a closing parenthesis in DEF wiring other than a via's name
WIRING_WORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "+", ";", "(", "ROUTED", "FIXED", "COVER", "SHAPE", "STYLE"}
AFTER_POINT = re.compile(r"\)\s*([^\s()]+)")
ARRAY = re.compile(r"DO\s+(\d+)\s+BY\s+(\d+)\s+STEP")


# Cut layers of the technology LEF, and its vias as cuts by layer
def read_lef(path):
    cut_layers = set()
    vias = {}
    layer = None
    via = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "CUT":
                cut_layers.add(layer)
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = collections.Counter()
            elif via and words[0] == "LAYER":
                current = words[1].rstrip(";")
            elif via and words[0] in ("RECT", "POLYGON") and current in cut_layers:
                vias[via][current] += 1
            elif via and words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
                current = None
    return cut_layers, vias


# Vias of the DEF's own VIAS section, as cuts by layer
def read_def_vias(lines, cut_layers):
    vias = {}
    inside = False
    text = ""
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if not inside:
            continue
        text += line
        if not line.rstrip().endswith(";"):
            continue
        name = text.split()[1]
        cuts = collections.Counter()
        rule = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", text)
        if rule:
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", text)
            cuts[rule.group(1)] = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        else:
            for layer in re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", text):
                if layer in cut_layers:
                    cuts[layer] += 1
        if not cuts:
            sys.exit(f"eco_vias.py: the DEF's via {name} has no cut")
        vias[name] = cuts
        text = ""
    return vias


# Cuts by layer of the vias in one wiring section of the DEF
def count_section(lines, section, vias):
    counts = collections.Counter()
    inside = False
    for number, line in enumerate(lines, 1):
        if line.startswith(section + " "):
            inside = True
            continue
        if line.startswith("END " + section):
            return counts
        if not inside or "(" not in line:
            continue
        for word in AFTER_POINT.findall(line):
            if word in WIRING_WORDS or word.lstrip("-").isdigit():
                continue
            if word not in vias:
                sys.exit(f"eco_vias.py: line {number}: '{word}' is neither a via nor a wiring word")
            array = ARRAY.search(line)
            times = int(array.group(1)) * int(array.group(2)) if array else 1
            for layer, cuts in vias[word].items():
                counts[layer] += cuts * times
    sys.exit(f"eco_vias.py: the DEF has no {section} section")


# Cuts on each layer in the GDS's top cell and its via cells, leaving out the cells' own layouts
def count_gds(path, layer_numbers):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"eco_vias.py: {path} has {len(tops)} top cells")
    top = tops[0]
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell_index] += instance.size()
    counts = collections.Counter()
    for name, (number, datatype) in layer_numbers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        counts[name] += top.shapes(index).size()
        for cell_index, times in placed.items():
            cell = layout.cell(cell_index)
            if not cell.name.startswith("VIA_"):
                continue
            shapes = 0
            iterator = cell.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
            counts[name] += shapes * times
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the layout")
    parser.add_argument("gds_file", help="GDS streamed from it")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for its cut layers and vias")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the GDS layer map")
    args = parser.parse_args()

    cut_layers, lef_vias = read_lef(args.tech_lef)
    with open(args.lyt) as stream:
        mapping = {name: (int(number), int(datatype))
                   for name, number, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", stream.read())}
    layer_numbers = {name: mapping[name] for name in sorted(cut_layers) if name in mapping}
    if not layer_numbers:
        sys.exit(f"eco_vias.py: {args.lyt} maps none of the cut layers {', '.join(sorted(cut_layers))}")

    with open(args.def_file) as stream:
        lines = stream.readlines()
    vias = dict(lef_vias)
    vias.update(read_def_vias(lines, cut_layers))
    signal = count_section(lines, "NETS", vias)
    special = count_section(lines, "SPECIALNETS", vias)
    if not sum(signal.values()):
        sys.exit(f"eco_vias.py: {args.def_file} has no signal via")
    streamed = count_gds(args.gds_file, layer_numbers)

    # Compare layer by layer
    print(f"{'layer':6} {'DEF signal':>11} {'DEF supply':>11} {'GDS':>11} {'missing':>9}")
    faults = 0
    for layer in layer_numbers:
        wanted = signal[layer] + special[layer]
        missing = wanted - streamed[layer]
        if wanted == 0 and streamed[layer] == 0:
            continue
        print(f"{layer:6} {signal[layer]:11d} {special[layer]:11d} {streamed[layer]:11d} {missing:9d}")
        if missing:
            faults += 1
    if faults:
        print(f"eco_vias.py: FAIL: {args.gds_file} differs from {args.def_file} in the cuts of {faults} via layers")
        return 1
    print(f"eco_vias.py: pass: {sum(signal.values())} signal and {sum(special.values())} supply via cuts of "
          f"{args.def_file} are all in {args.gds_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
