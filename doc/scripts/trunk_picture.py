#!/usr/bin/env python3
# Clock trunk picture of pac2

# Make's pac2-picture target runs this on the final DEF to draw doc/images/pac2_trunk.png: the
# die, the register files, the routed wires of the core clock's trunk and of the port fences'
# spines, and the trunk's cells, taps and large clock gates.

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

TRUNK_NETS = re.compile(r"^(clk|clock_trunk_.*)$")
SPINE_NETS = re.compile(r"^(port_clock_(spine|delay).*)$")
TRUNK_CELLS = re.compile(r"^clock_trunk_")
TAP_CELLS = re.compile(r"^clock_tap_\d+$")

DIE_COLOR = 0x202020
MACRO_COLOR = 0xC6D4E6
MACRO_FRAME = 0x3E4A57
TRUNK_COLOR = 0xD62728
SPINE_COLOR = 0x1F77B4
CELL_COLOR = 0x202020
TAP_COLOR = 0xFF7F0E
GATE_COLOR = 0x2CA02C
MARK = 2.0


def fail(text):
    sys.exit(f"trunk_picture.py: {text}")


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        with open(lef) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    with open(path) as stream:
        text = stream.read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = {}
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.M):
        name = name.replace("\\", "")
        cells[name] = (master, int(x), int(y))
        if master.startswith("fakeregfile"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append(db.Box(int(x), int(y), int(x) + round(width * scale), int(y) + round(height * scale)))
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    wires = {"trunk": [], "spine": []}
    gates = set()
    for block in nets.split("\n    - ")[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        kind = "trunk" if TRUNK_NETS.match(name) else "spine" if SPINE_NETS.match(name) else None
        if kind is None:
            continue
        if name.startswith("clock_trunk_") and name.endswith("_end"):
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0]):
                if pin == "CLK":
                    gates.add(inst.replace("\\", ""))
        for segment in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\S+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)", block):
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment[1])
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None and (x, y) != last:
                    wires[kind].append(db.Path([db.Point(*last), db.Point(x, y)], round(0.6 * scale)))
                last = (x, y)
    if not wires["trunk"]:
        fail(f"{path}: no routed wire on a trunk net")
    return scale, die, cells, macros, wires, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1000)
    options = parser.parse_args()

    scale, die, cells, macros, wires, gates = read_def(options.def_path, macro_sizes(options.lef))
    trunk_cells = [name for name in cells if TRUNK_CELLS.match(name)]
    taps = [name for name in cells if TAP_CELLS.match(name)]
    if not trunk_cells or not taps:
        fail(f"{options.def_path}: {len(trunk_cells)} trunk cells and {len(taps)} taps")
    print(f"trunk_picture: {len(trunk_cells)} trunk cells, {len(taps)} taps, {len(gates)} clock gates on the trunk,"
          f" {len(wires['trunk'])} trunk and {len(wires['spine'])} spine wire pieces")

    picture = db.Layout()
    picture.dbu = 1.0 / scale
    top = picture.create_cell("pac2_trunk")
    styles = []

    def layer(fill, frame=None, hollow=False):
        index = picture.layer(len(styles) + 1, 0)
        styles.append((len(styles) + 1, fill, frame if frame is not None else fill, hollow))
        return index

    def mark(index, name, size):
        _, x, y = cells[name]
        half = round(size * scale / 2)
        top.shapes(index).insert(db.Box(x - half, y - half, x + half, y + half))

    macro_layer = layer(MACRO_COLOR, MACRO_FRAME)
    for box in macros:
        top.shapes(macro_layer).insert(box)
    spine_layer = layer(SPINE_COLOR)
    top.shapes(spine_layer).insert(db.Region([path.polygon() for path in wires["spine"]]).merged())
    trunk_layer = layer(TRUNK_COLOR)
    top.shapes(trunk_layer).insert(db.Region([path.polygon() for path in wires["trunk"]]).merged())
    cell_layer = layer(CELL_COLOR)
    for name in trunk_cells:
        mark(cell_layer, name, MARK)
    gate_layer = layer(GATE_COLOR, CELL_COLOR)
    for name in gates:
        mark(gate_layer, name, 1.5 * MARK)
    tap_layer = layer(TAP_COLOR, CELL_COLOR)
    for name in taps:
        mark(tap_layer, name, 2 * MARK)
    outline_layer = layer(DIE_COLOR, DIE_COLOR, hollow=True)
    top.shapes(outline_layer).insert(db.Box(*die))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for number, fill, frame, hollow in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 1 if hollow else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    area = top.dbbox().enlarged(2.0, 2.0)
    height = round(options.width * area.height() / area.width())
    view.save_image_with_options(options.output, options.width, height, 0, 3, 0, area, False)
    print(f"trunk_picture: wrote {options.output}, {options.width} x {height} pixels")


if __name__ == "__main__":
    main()
