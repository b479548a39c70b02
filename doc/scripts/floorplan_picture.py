#!/usr/bin/env python3
# Floorplan picture of the block

# Make's picture target runs this on the final DEF to draw doc/images/pac_floorplan.png.

import argparse
import collections
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance prefix, in the order of the data flow. The output merge (u_output) and
# the vertex cache wrapper take no prefix, because the netlist holds no standard cell under
# either name, only the cache's macros and the ties that the flow added to them.
UNITS = [
    ("intake", 0x1F77B4, ["u_intake."]),
    ("assembler", 0x17BECF, ["u_assembler."]),
    ("classifier", 0x2CA02C, ["u_classifier.", "u_clip_queue."]),
    ("clipper and lane", 0xFF7F0E, ["u_clipper."]),
    ("reorder and output", 0xD62728, ["u_reorder."]),
    ("port registers", 0x8C564B, ["u_vtx_port.", "u_slot_port.", "u_setup_port."]),
    ("attribute stages", 0x9467BD, ["u_attr_pipe."]),
    ("ring and resets", 0xE6B800, ["u_ring_node.", "u_regs.", "u_ring_reset_sync.", "u_core_reset_sync."]),
]
ADDED_COLOR = 0x8F8F8F
SPARE_COLOR = 0xE020C0
PHYSICAL_COLOR = 0xE4E4E4
MACRO_COLOR = 0xC6D4E6
MACRO_FRAME = 0x3E4A57
INK = 0x202020

# Macro groups by master and instance path, as the row plan finds them, and whether a design may
# lack the group (pac has no second polygon buffer bank)
MACRO_GROUPS = [
    ("vertex cache", "fakeregfile_128x64", "*u_vertex_cache*", False),
    ("reorder queue", "fakeregfile_128x64", "*u_reorder*", False),
    ("clip queue", "fakeregfile_64x64", "*u_clip_queue*", False),
    ("polygon buffer", "fakeregfile_32x46", "u_clipper.u_polygon_buffer*", False),
    ("polygon bank 1", "fakeregfile_32x46", "u_clipper.gen_second_bank.u_polygon_buffer*", True),
]

# Pin groups by port name
PIN_GROUPS = [
    ("slot stream", ["slot_*"]),
    ("attribute in", ["attr_in_*"]),
    ("vertex link", ["vtx_*"]),
    ("attribute out", ["attr_out_*"]),
    ("setup link", ["setup_*"]),
    ("clock, resets and ring", ["clk", "rst_n", "ring_clk", "ring_rst_n", "ring_in_*", "ring_out_*"]),
    ("scan", ["scan_*"]),
]

PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL"}
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")
UNNAMED = re.compile(r"^_\d+_$")
ROTATED = {"E", "W", "FE", "FW"}

# Sizes in microns: label height, pin bar and the gaps around them
LABEL = 4.0
GROUP_LABEL = 5.0
BAR = 1.6
GAP = 2.0
BAR_END = 0.5
STROKE = 0.07


def fail(message):
    print(f"floorplan_picture: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_masters(files):
    masters = {}
    name = None
    for path in files:
        try:
            lef = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        with lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:])
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def read_def(path):
    layout = {"units": None, "die": None, "components": [], "pins": [], "nets": []}
    section = None
    statement = []
    members = None
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                continue

            # Connections of a net come before its first property, and its wires are skipped
            if section == "NETS":
                if words[0] == "-":
                    members = []
                    words = words[2:]
                if members is not None:
                    if words and words[0].startswith("+"):
                        layout["nets"].append(members)
                        members = None
                    else:
                        members.extend(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", " ".join(words)))
                        if words and words[-1] == ";":
                            layout["nets"].append(members)
                            members = None
                continue

            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                layout["components"].append(parse_component(statement))
            elif section == "PINS":
                pin = parse_pin(statement)
                if pin:
                    layout["pins"].append(pin)
            statement = []
    if layout["units"] is None or layout["die"] is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    return layout


def parse_component(words):
    source = words[words.index("SOURCE") + 1] if "SOURCE" in words else ""
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            return {"name": words[1], "master": words[2], "source": source,
                    "x": int(words[at + 2]), "y": int(words[at + 3]), "orient": words[at + 5]}
    fail(f"component {words[1]} has no place")


def parse_pin(words):
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        return None
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            return {"name": words[1], "x": int(words[at + 2]), "y": int(words[at + 3])}
    fail(f"pin {words[1]} has no place")


def unit_of_name(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        for prefix in prefixes:
            if name.startswith(prefix):
                return index, prefix
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition", help="DEF of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every master")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    options = parser.parse_args()

    # Read the views and the layout
    print(f"floorplan_picture: reading {len(options.lef)} LEF files")
    masters = read_masters(options.lef)
    print(f"floorplan_picture: reading {options.definition}")
    layout = read_def(options.definition)
    scale = layout["units"]
    die = layout["die"]
    print(f"floorplan_picture: {len(layout['components'])} components, {len(layout['pins'])} signal pins")

    # Sort the components into macros, physical cells, flow-added cells and units
    macros = []
    boxes = collections.defaultdict(list)
    unit_of = {}
    unnamed = []
    unlisted = collections.Counter()
    prefix_hits = collections.Counter()
    for component in layout["components"]:
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            fail(f"no LEF size for {component['master']}")
        width, height = master["size"]
        if component["orient"] in ROTATED:
            width, height = height, width
        box = db.Box(component["x"], component["y"],
                     component["x"] + round(width * scale), component["y"] + round(height * scale))
        component["box"] = box
        kind = master["class"]
        if kind.startswith("BLOCK"):
            macros.append(component)
            continue
        if kind in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(component["master"]):
            boxes["physical"].append(box)
            continue
        if component["name"].startswith("spare_"):
            boxes["spare"].append(box)
            continue
        # Cells that the flow inserted carry SOURCE TIMING, also the ties named after a macro
        if component["source"] == "TIMING":
            boxes["added"].append(box)
            continue
        index, prefix = unit_of_name(component["name"])
        if index is not None:
            unit_of[component["name"]] = index
            prefix_hits[prefix] += 1
            boxes[index].append(box)
        elif UNNAMED.match(component["name"]):
            unnamed.append(component)
        else:
            boxes["added"].append(box)
            unlisted[re.sub(r"\d+", "N", component["name"])] += 1

    for name, _, prefixes in UNITS:
        for prefix in prefixes:
            if not prefix_hits[prefix]:
                fail(f"no standard cell of unit '{name}' matches {prefix}")
            print(f"floorplan_picture: {name}: {prefix} {prefix_hits[prefix]} cells")

    # Synthesis leaves some flattened logic without a hierarchical name. Each such cell is drawn
    # in the unit of most of its neighbors, cells that touch only other unnamed cells take
    # theirs in later rounds, and the few left over are drawn as flow-added.
    neighbors = collections.defaultdict(list)
    unnamed_names = {component["name"] for component in unnamed}
    for members in layout["nets"]:
        for member in members:
            if member in unnamed_names:
                neighbors[member].extend(peer for peer in members if peer != member)
    while True:
        found = {}
        for name in unnamed_names - unit_of.keys():
            tally = collections.Counter(unit_of[peer] for peer in neighbors[name] if peer in unit_of)
            if tally:
                found[name] = tally.most_common(1)[0][0]
        if not found:
            break
        unit_of.update(found)
    left = 0
    for component in unnamed:
        if component["name"] in unit_of:
            boxes[unit_of[component["name"]]].append(component["box"])
        else:
            boxes["added"].append(component["box"])
            left += 1
    print(f"floorplan_picture: {len(unnamed)} cells without a unit name, {left} of them left with no unit")
    print(f"floorplan_picture: {sum(unlisted.values())} other cells drawn as flow-added: "
          + ", ".join(f"{name} {count}" for name, count in unlisted.most_common()))

    # Find the macro groups, and every macro in exactly one
    groups = []
    grouped = set()
    for name, master, pattern, optional in MACRO_GROUPS:
        members = [macro for macro in macros
                   if macro["master"] == master and fnmatch.fnmatchcase(macro["name"], pattern)]
        if not members and optional:
            continue
        if not members:
            fail(f"no {master} under {pattern} for the {name}")
        groups.append((name, members))
        grouped.update(macro["name"] for macro in members)
        print(f"floorplan_picture: {name}: {len(members)} x {master}")
    stray = [macro["name"] for macro in macros if macro["name"] not in grouped]
    if stray:
        fail(f"macros in no group: {stray[:3]}")

    # Sort the pins into groups, each on one edge
    pin_groups = []
    placed = set()
    for name, patterns in PIN_GROUPS:
        members = [pin for pin in layout["pins"]
                   if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns)]
        if not members:
            fail(f"no pin matches the {name} group")
        edges = set()
        for pin in members:
            distance = {"west": pin["x"] - die[0], "south": pin["y"] - die[1],
                        "east": die[2] - pin["x"], "north": die[3] - pin["y"]}
            edges.add(min(distance, key=distance.get))
        if len(edges) != 1:
            fail(f"the {name} pins lie on more than one edge: {sorted(edges)}")
        pin_groups.append((name, edges.pop(), members))
        placed.update(pin["name"] for pin in members)
        print(f"floorplan_picture: {name}: {len(members)} pins on the {pin_groups[-1][1]} edge")
    stray = [pin["name"] for pin in layout["pins"] if pin["name"] not in placed]
    if stray:
        fail(f"pins in no group: {stray[:3]}")

    # Build a layout of merged shapes, one layer for each color
    picture = db.Layout()
    picture.dbu = 1.0 / scale
    top = picture.create_cell("pac_floorplan")
    styles = []

    def layer(fill, frame=None, hollow=False):
        index = picture.layer(len(styles) + 1, 0)
        styles.append((len(styles) + 1, fill, frame if frame is not None else fill, hollow))
        return index

    def insert(index, shapes):
        top.shapes(index).insert(db.Region(shapes).merged())

    insert(layer(PHYSICAL_COLOR), boxes["physical"])
    insert(layer(ADDED_COLOR), boxes["added"])
    for index, (_, color, _) in enumerate(UNITS):
        insert(layer(color), boxes[index])
    insert(layer(SPARE_COLOR), boxes["spare"])
    macro_layer = layer(MACRO_COLOR, MACRO_FRAME)
    for macro in macros:
        top.shapes(macro_layer).insert(macro["box"])
    outline_layer = layer(INK, INK, hollow=True)
    top.shapes(outline_layer).insert(db.Box(*die))
    ink = layer(INK)

    font = db.TextGenerator.default_generator()

    def label(string, x, y, size, align="left"):
        # The font has capitals only, 0.7 um high at magnification 1
        region = font.text(string, picture.dbu, size / 0.7, False, STROKE)
        bounds = region.bbox()
        offset = {"left": 0, "center": -bounds.width() / 2, "right": -bounds.width()}[align]
        top.shapes(ink).insert(region.moved(round(x * scale + offset), round(y * scale - size * scale / 2)))
        return bounds.width() / scale

    # Label each macro group on its macros
    for name, members in groups:
        bounds = db.Box()
        for macro in members:
            bounds += macro["box"]
        center = bounds.center()
        label(name, center.x / scale, center.y / scale, GROUP_LABEL, "center")

    # Draw a bar outside the die edge along each pin group, with its label beyond it
    west, south, east, north = (value / scale for value in die)
    for name, edge, members in pin_groups:
        along = [pin["y"] if edge in ("west", "east") else pin["x"] for pin in members]
        low = min(along) / scale + BAR_END
        high = max(along) / scale - BAR_END
        middle = (low + high) / 2
        if edge == "west":
            bar = (west - GAP - BAR, low, west - GAP, high)
            label(name, west - 2 * GAP - BAR, middle, LABEL, "right")
        elif edge == "east":
            bar = (east + GAP, low, east + GAP + BAR, high)
            label(name, east + 2 * GAP + BAR, middle, LABEL, "left")
        elif edge == "north":
            bar = (low, north + GAP, high, north + GAP + BAR)
            label(name, middle, north + 2 * GAP + BAR + LABEL / 2, LABEL, "center")
        else:
            bar = (low, south - GAP - BAR, high, south - GAP)
            label(name, middle, south - 2 * GAP - BAR - LABEL / 2, LABEL, "center")
        top.shapes(ink).insert(db.Box(*(round(value * scale) for value in bar)))

    # Draw the legend in three columns below the die
    entries = [(name, color, False) for name, color, _ in UNITS]
    entries += [("register-file macros", MACRO_COLOR, True),
                ("flow-added: clock tree, hold, repair", ADDED_COLOR, False),
                ("spare cells", SPARE_COLOR, False),
                ("fill, decap and taps", PHYSICAL_COLOR, False)]
    columns = [entries[0:4], entries[4:8], entries[8:]]
    step = 2.0 * LABEL
    x = west
    legend_top = south - 4 * GAP - BAR - 2 * LABEL
    for column in columns:
        widest = 0.0
        for row, (name, color, framed) in enumerate(column):
            y = legend_top - row * step
            swatch = layer(color, MACRO_FRAME if framed else INK)
            top.shapes(swatch).insert(db.Box(*(round(value * scale) for value in
                                               (x, y - LABEL / 2, x + LABEL, y + LABEL / 2))))
            widest = max(widest, label(name, x + 1.6 * LABEL, y, LABEL))
        x += 1.6 * LABEL + widest + 3 * LABEL

    # Render the layout, the last layer on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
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

    area = top.dbbox().enlarged(GAP, GAP)
    height = round(options.width * area.height() / area.width())
    view.save_image_with_options(options.output, options.width, height, 0, 3, 0, area, False)
    print(f"floorplan_picture: wrote {options.output}, {options.width} x {height} pixels")


if __name__ == "__main__":
    main()
