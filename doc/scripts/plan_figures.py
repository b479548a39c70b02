# Floorplan and budget figures

import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path


# Plan inputs
PERIOD = 1176.0
SETUP_UNCERTAINTY = 35.0
HOLD_UNCERTAINTY = 8.0
SKEW = 80.0
INSERTION = 350.0
PORT_SKEW = 30.0
LATE = 1.05
EARLY = 0.95
MACRO_LATE = 1.10
ATTR_DELAY = 590.0
MACRO_POWER_MW = 2.0
IR_LIMIT_PCT = 2.0
IR_BLOCK_PCT = 0.5
CHANNEL = 6.0
EDGE_MARGIN = 15.0
ROW_STUB_MIN = 14.0
PORT_ZONE = 10.0
PIN_SLOT = 0.096
ATTR_PIN_SLOT = 0.192
DIE_MARGIN_ROWS = 4

# Liberty operating point for the budgets (ps, fF)
CLOCK_SLEW = 50.0
DATA_SLEW = 50.0
FLOP_LOAD = 3.0

MACROS = [
    ("vertex cache", "fakeregfile_128x64", 5, "south", "west"),
    ("reorder queue", "fakeregfile_128x64", 4, "south", "east"),
    ("clip queue", "fakeregfile_64x64", 5, "north", "west"),
    ("polygon buffer", "fakeregfile_32x46", 7, "north", "flush"),
]

PORT_GROUPS = {
    "west": [("slot_*", 34, PIN_SLOT), ("attr_in_data", 320, ATTR_PIN_SLOT), ("vtx_*", 290, PIN_SLOT)],
    "east": [("attr_out_data", 320, ATTR_PIN_SLOT), ("setup_*", 226, PIN_SLOT)],
    "north": [("clk, resets, ring_*", 102, PIN_SLOT)],
    "south": [("scan_*", 33, PIN_SLOT)],
}

CLOCKED_INPUTS = {"vtx_valid, vtx_data": 289, "slot_valid, slot_data": 33, "attr_in_data": 320, "setup_ready": 1}

EDGE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5", "M7"), "south": ("M5", "M7")}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"  CHECK FAILED: {message}")
    return condition


def heading(title):
    print()
    print(title)
    print("-" * len(title))


# Liberty reading

TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!*&|]+|[(){}:;,]')


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or name in g.args)]


def parse_group_body(tokens, position, group):
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return position + 1
        name = token
        following = tokens[position + 1]
        if following == ":":
            value = tokens[position + 2]
            group.attrs[name] = value.strip('"')
            position += 3
            if tokens[position] == ";":
                position += 1
            continue
        if following == "(":
            close = tokens.index(")", position + 2)
            args = [t.strip('"') for t in tokens[position + 2:close] if t != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(name, args)
                position = parse_group_body(tokens, position + 1, child)
                group.groups.append(child)
            else:
                group.attrs[name] = args
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            continue
        position += 1
    return position


class Liberty:
    def __init__(self, path):
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        self.text = text
        self.path = path
        self.time_ps = self._time_scale()
        self.cap_ff = self._cap_scale()
        self.templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
            variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", match.group(2))
            self.templates[match.group(1)] = {int(n): v for n, v in variables}
        self.voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1))

    def _time_scale(self):
        unit = re.search(r'time_unit\s*:\s*"1(\w+)"', self.text).group(1)
        return {"ps": 1.0, "ns": 1000.0}[unit]

    def _cap_scale(self):
        unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", self.text).group(1)
        return {"ff": 1.0, "pf": 1000.0}[unit.lower()]

    def cell(self, name):
        match = re.search(r"cell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", self.text)
        if not match:
            raise KeyError(f"{name} not in {self.path}")
        depth = 1
        position = match.end()
        while depth:
            character = self.text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        tokens = TOKEN.findall(self.text[match.end():position])
        group = Group("cell", [name])
        parse_group_body(tokens, 0, group)
        return group


def pin_group(cell, name):
    for kind in ("pin", "bus"):
        found = cell.find(kind, name)
        if found:
            return found[0]
    raise KeyError(name)


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    fraction = (value - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, fraction


def table_lookup(library, table, **variables):
    template = library.templates.get(table.args[0], {})
    axes = []
    points = []
    for number in (1, 2):
        key = f"index_{number}"
        if key not in table.attrs:
            continue
        axes.append([float(v) for v in ",".join(table.attrs[key]).split(",")])
        variable = template.get(number, "")
        points.append(variables[variable])
    rows = [[float(v) for v in row.split(",")] for row in table.attrs["values"]]
    if len(axes) == 1:
        low, high, fraction = interpolate(axes[0], points[0])
        flat = rows[0] if len(rows) == 1 else [r[0] for r in rows]
        return flat[low] + fraction * (flat[high] - flat[low])
    row_low, row_high, row_fraction = interpolate(axes[0], points[0])
    column_low, column_high, column_fraction = interpolate(axes[1], points[1])

    def at(row, column):
        return rows[row][column]

    low_value = at(row_low, column_low) + column_fraction * (at(row_low, column_high) - at(row_low, column_low))
    high_value = at(row_high, column_low) + column_fraction * (at(row_high, column_high) - at(row_high, column_low))
    return low_value + row_fraction * (high_value - low_value)


def arcs(pin, related, timing_type=None):
    found = []
    for timing in pin.find("timing"):
        if timing.attrs.get("related_pin") != related:
            continue
        if timing_type is not None and timing.attrs.get("timing_type") != timing_type:
            continue
        found.append(timing)
    return found


def delay(library, cell_name, output, related, slew, load, timing_type=None):
    cell = library.cell(cell_name)
    pin = pin_group(cell, output)
    worst = 0.0
    for timing in arcs(pin, related, timing_type):
        if "when" in timing.attrs:
            continue
        for kind in ("cell_rise", "cell_fall"):
            for table in timing.find(kind):
                value = table_lookup(
                    library, table,
                    input_net_transition=slew / library.time_ps,
                    total_output_net_capacitance=load / library.cap_ff,
                )
                worst = max(worst, value * library.time_ps)
    if worst == 0.0:
        raise KeyError(f"no {related} to {output} arc in {cell_name}")
    return worst


def constraint(library, cell_name, pin_name, related, timing_type, data_slew, clock_slew):
    cell = library.cell(cell_name)
    pin = pin_group(cell, pin_name)
    worst = None
    for timing in arcs(pin, related, timing_type):
        if "when" in timing.attrs:
            continue
        for kind in ("rise_constraint", "fall_constraint"):
            for table in timing.find(kind):
                value = table_lookup(
                    library, table,
                    constrained_pin_transition=data_slew / library.time_ps,
                    related_pin_transition=clock_slew / library.time_ps,
                ) * library.time_ps
                worst = value if worst is None else max(worst, value)
    if worst is None:
        raise KeyError(f"no {timing_type} arc on {cell_name}/{pin_name}")
    return worst


def pin_capacitance(library, cell_name, pin_name):
    cell = library.cell(cell_name)
    return float(pin_group(cell, pin_name).attrs["capacitance"]) * library.cap_ff


def cell_area(library, cell_name):
    return float(library.cell(cell_name).attrs["area"])


def drive(library, cell_name, output, related, slew):
    # Fit delay = intrinsic + resistance * load between 5.76 fF and 23.04 fF
    low = delay(library, cell_name, output, related, slew, 5.76)
    high = delay(library, cell_name, output, related, slew, 23.04)
    resistance = (high - low) / (23.04 - 5.76)
    return low - resistance * 5.76, resistance


# LEF reading

def read_macro_lef(path):
    text = Path(path).read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        use = re.search(r"USE\s+(\w+)", body)
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)]
        layers = set(re.findall(r"LAYER\s+(\w+)", body))
        pins[match.group(1)] = {"direction": direction, "use": use.group(1) if use else "SIGNAL",
                                "rects": rects, "layers": layers}
    obstruction = re.search(r"OBS(.*?)END", text, re.S)
    blocked = sorted(set(re.findall(r"LAYER\s+(\w+)", obstruction.group(1)))) if obstruction else []
    return float(size.group(1)), float(size.group(2)), pins, blocked


def read_tech_lef(path):
    text = Path(path).read_text()
    layers = {}
    for match in re.finditer(r"^LAYER\s+(M\d)\s*$(.*?)^END\s+\1", text, re.S | re.M):
        body = match.group(2)
        pitch = float(re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M).group(1))
        width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M).group(1))
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        layers[match.group(1)] = {"pitch": pitch, "width": width, "direction": direction}
    return layers


def read_site(path):
    text = Path(path).read_text()
    match = re.search(r"SITE\s+asap7sc7p5t.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    return float(match.group(1)), float(match.group(2))


def read_set_rc(path):
    text = Path(path).read_text()
    layers = {}
    for name, resistance, capacitance in re.findall(
            r"set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text):
        layers[name] = (float(resistance) * 1000.0, float(capacitance))
    vias = {name: float(r) * 1000.0 for name, r in re.findall(r"set_layer_rc\s+-via\s+(\w+)\s+-resistance\s+(\S+)", text)}
    return layers, vias


def read_rcx_resistance(path):
    text = Path(path).read_text()
    result = {}
    for number, width, value in re.findall(
            r"^Metal (\d) RESOVER 0\s*\nDIST count \d+ width ([\d.]+)\s*\n\S+ \S+ \S+ (\S+)", text, re.M):
        result[f"M{number}"] = (float(value) * 1000.0, float(width))
    return result


def table(headers, rows):
    widths = [max(len(str(h)), *(len(str(r[i])) for r in rows)) for i, h in enumerate(headers)]
    print("  " + "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)))
    for row in rows:
        print("  " + "  ".join(str(c).ljust(w) for c, w in zip(row, widths)))


# Outline

def outline(cell_area_um2, macro_area, utilization, aspect, site):
    site_width, row_height = site
    heading("Outline")
    needed = (cell_area_um2 + macro_area) / utilization
    height = math.sqrt(needed / aspect)
    rows = math.ceil(height / row_height)
    core_height = rows * row_height
    sites = math.ceil(aspect * core_height / site_width)
    core_width = sites * site_width
    margin_y = DIE_MARGIN_ROWS * row_height
    margin_x = round(aspect * margin_y / site_width) * site_width
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    achieved = (cell_area_um2 + macro_area) / (core_width * core_height)
    table(["figure", "value"], [
        ["cell area (um2)", f"{cell_area_um2:.0f}"],
        ["macro area from LEF (um2)", f"{macro_area:.1f}"],
        ["core area needed at utilization (um2)", f"{needed:.0f}"],
        ["core width x height (um)", f"{core_width:.3f} x {core_height:.3f}"],
        ["core rows x sites", f"{rows} x {sites}"],
        ["core aspect", f"{core_width / core_height:.3f}"],
        ["utilization at that core", f"{100 * achieved:.2f}%"],
        ["core to die margin x, y (um)", f"{margin_x:.3f}, {margin_y:.3f}"],
        ["die width x height (um)", f"{die_width:.3f} x {die_height:.3f}"],
        ["die aspect", f"{die_width / die_height:.3f}"],
    ])
    return core_width, core_height, margin_x, margin_y


# Macro rows

def macro_rows(core_width, core_height, macro_views, tech, aspect, utilization, macro_area):
    heading("Macro rows")
    placements = []
    rows = []
    cursor = {"south": EDGE_MARGIN, "north": EDGE_MARGIN}
    group_spans = {}
    for name, master, count, side, anchor in MACROS:
        width, height, pins, _ = macro_views[master]
        pitch = CHANNEL + width
        span = count * pitch
        if anchor == "flush":
            start = core_width - span
        elif anchor == "east":
            start = core_width - EDGE_MARGIN - span
        else:
            start = cursor[side]
        end = start + span
        cursor[side] = end
        orientation = "R0" if side == "south" else "MX"
        y = 0.0 if side == "south" else core_height - height
        for index in range(count):
            placements.append((name, master, start + CHANNEL + index * pitch, y, orientation))
        group_spans.setdefault(side, []).append((name, start, end, height))
        rows.append([name, f"{count} x {master}", f"{width:.2f} x {height:.2f}", orientation,
                     f"{start:.2f}", f"{start + CHANNEL:.2f}", f"{pitch:.2f}", f"{end:.2f}"])
    table(["group", "macros", "size (um)", "orient", "channel x", "first macro x", "pitch", "group end x"], rows)

    # Check row fit and row stubs
    print()
    widest_need = 0.0
    for side, spans in group_spans.items():
        spans.sort(key=lambda s: s[1])
        west_stub = spans[0][1]
        east_stub = core_width - spans[-1][2]
        gaps = [(spans[i][0], spans[i + 1][0], spans[i + 1][1] - spans[i][2]) for i in range(len(spans) - 1)]
        used = sum(s[2] - s[1] for s in spans)
        needed = used + EDGE_MARGIN + ROW_STUB_MIN * len(gaps) + (0 if abs(east_stub) < 1e-6 else EDGE_MARGIN)
        print(f"  {side} row: groups {used:.2f} um, west stub {west_stub:.2f}, east stub {east_stub:.2f}, "
              f"gaps {', '.join(f'{g[2]:.2f}' for g in gaps)}; needs {needed:.2f} of {core_width:.2f} um "
              f"(spare {core_width - needed:.2f})")
        widest_need = max(widest_need, needed)
        check(west_stub >= ROW_STUB_MIN, f"{side} row west stub {west_stub:.2f} um under {ROW_STUB_MIN} um")
        check(abs(east_stub) < 1e-6 or east_stub >= ROW_STUB_MIN, f"{side} row east stub {east_stub:.2f} um")
        for west, east, gap in gaps:
            check(gap >= ROW_STUB_MIN, f"{side} gap between {west} and {east} is {gap:.2f} um")

    # Smallest outline that still takes the rows
    smallest_area = widest_need * widest_need / aspect
    print(f"  rows need a core at least {widest_need:.2f} um wide: {smallest_area:.0f} um2 at {aspect}:1, "
          f"so at {100 * utilization:.0f}% at least {smallest_area * utilization - macro_area:.0f} um2 of cells")

    # Center band
    south_top = max(s[3] for s in group_spans["south"])
    north_heights = {s[0]: s[3] for s in group_spans["north"]}
    band_bottom = south_top
    band_top = core_height - max(north_heights.values())
    print(f"  center band: y {band_bottom:.2f} to {band_top:.2f} um ({band_top - band_bottom:.2f} um high)")
    check(band_top - band_bottom > 40.0, "center band under 40 um")

    # Check channel routing capacity
    print()
    channel_rows = []
    for master in sorted({m for _, m, _, _, _ in MACROS}):
        width, height, pins, _ = macro_views[master]
        signal = [p for p, v in pins.items() if v["use"] not in ("POWER", "GROUND")]
        tracks = sum(CHANNEL / tech[layer]["pitch"] for layer in ("M3", "M5", "M7"))
        channel_rows.append([master, len(signal), f"{tracks:.0f}", f"{len(signal) / tracks:.2f}",
                             f"{len(signal) / sum(1 / tech[layer]['pitch'] for layer in ('M3', 'M5', 'M7')):.2f}"])
        check(len(signal) < tracks, f"{master} channel has fewer tracks than pins")
    table(["macro", "signal pins", "vertical tracks in channel (M3, M5, M7)", "use", "narrowest channel (um)"],
          channel_rows)
    blocked_layers = {m: macro_views[m][3] for m in macro_views}
    print(f"  obstructions: {', '.join(f'{m} {sorted(b)}' for m, b in blocked_layers.items())}")
    channel_area = sum(count * CHANNEL * macro_views[master][1] for _, master, count, _, _ in MACROS)
    return placements, band_bottom, band_top, channel_area, group_spans


# Pins

def pins_plan(core_width, core_height, margin_x, margin_y, tech, band_bottom, band_top, group_spans):
    heading("Pins")
    edge_length = {"west": core_height + 2 * margin_y, "east": core_height + 2 * margin_y,
                   "north": core_width + 2 * margin_x, "south": core_width + 2 * margin_x}
    rows = []
    for edge, groups in PORT_GROUPS.items():
        count = sum(g[1] for g in groups)
        span = sum(g[1] * g[2] for g in groups)
        first, second = EDGE_LAYERS[edge]
        capacity = [int(edge_length[edge] / tech[layer]["pitch"]) for layer in (first, second)]
        rows.append([edge, count, f"{edge_length[edge]:.2f}", f"{first} {capacity[0]}, {second} {capacity[1]}",
                     f"{100 * count / sum(capacity):.1f}%", f"{span:.2f}"])
        check(span <= edge_length[edge], f"{edge} pins need {span:.2f} um")
    table(["edge", "pins", "length (um)", "tracks", "track use", "planned span (um)"], rows)

    # Layer spacing of the slots
    for layer in ("M4", "M5", "M6", "M7"):
        pitch = tech[layer]["pitch"]
        print(f"  {layer}: pitch {pitch} um; alternate slots of {PIN_SLOT} um put its pins "
              f"{2 * PIN_SLOT / pitch:.1f} tracks apart")
        check(abs(2 * PIN_SLOT / pitch - round(2 * PIN_SLOT / pitch)) < 1e-6, f"{layer} slots off track")
    attr_tracks = ATTR_PIN_SLOT / tech["M6"]["pitch"]
    print(f"  attribute pins on M6 alone, every {attr_tracks:.1f} tracks")
    check(abs(attr_tracks - round(attr_tracks)) < 1e-6, "attribute slots off M6 track")

    # Place the attribute span on the center band
    attr_span = 320 * ATTR_PIN_SLOT
    attr_low = (band_bottom + band_top) / 2 - attr_span / 2
    attr_high = attr_low + attr_span
    vtx_low = attr_low - 290 * PIN_SLOT
    slot_high = attr_high + 34 * PIN_SLOT
    setup_low = attr_low - 226 * PIN_SLOT
    check(vtx_low >= 0 and setup_low >= 0 and slot_high <= core_height, "side pins leave the core span")

    # Check north and south pins against the row gaps
    north = sorted(group_spans["north"], key=lambda s: s[1])
    south = sorted(group_spans["south"], key=lambda s: s[1])
    north_gap = (north[0][2], north[1][1])
    south_gap = (south[0][2], south[1][1])
    north_span = 102 * PIN_SLOT
    south_span = 33 * PIN_SLOT
    north_low = (north_gap[0] + north_gap[1] - north_span) / 2
    south_low = (south_gap[0] + south_gap[1] - south_span) / 2
    check(north_span <= north_gap[1] - north_gap[0], "north pins do not fit the north gap")
    check(south_span <= south_gap[1] - south_gap[0], "south pins do not fit the south gap")

    # Report spans in die coordinates
    print()
    table(["edge", "group, first pin to last", "from (um, die)", "to (um, die)"], [
        ["west", "slot_valid to slot_data[0]", f"y {slot_high + margin_y:.2f}", f"y {attr_high + margin_y:.2f}"],
        ["west", "attr_in_data[319] to [0]", f"y {attr_high + margin_y:.2f}", f"y {attr_low + margin_y:.2f}"],
        ["west", "vtx_valid to vtx_data[0]", f"y {attr_low + margin_y:.2f}", f"y {vtx_low + margin_y:.2f}"],
        ["east", "attr_out_data[319] to [0]", f"y {attr_high + margin_y:.2f}", f"y {attr_low + margin_y:.2f}"],
        ["east", "setup_valid to setup_data[0]", f"y {attr_low + margin_y:.2f}", f"y {setup_low + margin_y:.2f}"],
        ["north", "clk to ring_out_data[0]", f"x {north_low + margin_x:.2f}",
         f"x {north_low + north_span + margin_x:.2f}"],
        ["south", "scan_en to scan_out[0]", f"x {south_low + margin_x:.2f}",
         f"x {south_low + south_span + margin_x:.2f}"],
    ])
    print(f"  north gap x {north_gap[0]:.2f} to {north_gap[1]:.2f} um (core), "
          f"south gap x {south_gap[0]:.2f} to {south_gap[1]:.2f} um (core)")
    clock_x = north_low
    return clock_x


# Pass-through

def elmore(resistance_per_um, capacitance_per_um, length, load, via_resistance, segments=50):
    # Each series resistance times all capacitance beyond it
    step = length / segments
    wire_capacitance = capacitance_per_um * length
    total = via_resistance * (wire_capacitance + load)
    for index in range(segments):
        downstream = capacitance_per_um * (length - (index + 0.5) * step) + load
        total += resistance_per_um * step * downstream
    total += via_resistance * load
    return total


def pass_through(core_width, rc, vias, buffers, flop):
    heading("Attribute pass-through on M6")
    resistance, capacitance = rc["M6"]
    stack = vias["V1"] + vias["V2"] + vias["V3"] + vias["V4"] + vias["V5"]
    length = core_width
    nominal = core_width - PORT_ZONE
    load = flop["d_cap"]
    rows = [["M6 resistance (ohm/um)", f"{resistance:.2f}"], ["M6 capacitance (fF/um)", f"{capacitance:.4f}"],
            ["via stack M1 to M6 (ohm)", f"{stack:.1f}"],
            ["wire length, stages 5 um in (um)", f"{nominal:.2f}"], ["wire length, worst (um)", f"{length:.2f}"],
            ["wire resistance (ohm)", f"{resistance * length:.0f}"],
            ["wire capacitance (fF)", f"{capacitance * length:.1f}"],
            ["wire alone, rcL^2/2 (ps)", f"{resistance * capacitance * length ** 2 / 2 * 1e-3:.1f}"]]
    table(["figure", "value"], rows)

    # Compare drivers and repeater counts
    print()
    results = []
    best = None
    for name, (intrinsic, drive_resistance, input_cap) in buffers.items():
        for repeaters in (0, 1, 2):
            segment = length / (repeaters + 1)
            wire_sum = 0.0
            gate_sum = 0.0
            for index in range(repeaters + 1):
                stage_load = input_cap if index < repeaters else load
                wire_cap = capacitance * segment
                gate_sum += intrinsic + drive_resistance * (wire_cap + stage_load) * 1e-3
                wire_sum += elmore(resistance, capacitance, segment, stage_load, stack) * 1e-3
            total = gate_sum + wire_sum
            results.append([name, repeaters, f"{gate_sum:.1f}", f"{wire_sum:.1f}", f"{total:.1f}"])
            if best is None or total < best[4]:
                best = (name, repeaters, gate_sum, wire_sum, total)
    table(["driver and repeaters", "repeaters", "buffer delay (ps)", "wire Elmore (ps)", "total (ps)"], results)

    # Active-switch spacing rule
    name = best[0]
    intrinsic, drive_resistance, input_cap = buffers[name]
    stage = intrinsic + drive_resistance * input_cap * 1e-3
    spacing = math.sqrt(2 * stage * 1e3 / (resistance * capacitance))
    print(f"  fastest: {name} with {best[1]} repeater(s), {best[4]:.1f} ps")
    print(f"  one {name} stage at SS: {stage:.1f} ps; wire delay equals it at {spacing:.0f} um, "
          f"so the rule spaces repeaters {spacing:.0f} um apart and the {length:.0f} um line takes "
          f"{length / spacing:.2f} spacings")
    return best, spacing


# Power grid

GRID = [("M1", 0.018, 0.54), ("M2", 0.018, 0.54), ("M5", 0.12, 5.4), ("M6", 0.288, 5.4),
        ("M7", 0.288, 5.4), ("M8", 1.6, 5.4), ("M9", 1.6, 10.8)]
MACRO_M5_PITCH = 1.08


def power_grid(core_width, core_height, channel_area, macro_views, rcx, vias, tech, supply, cell_power_mw=None):
    heading("Power grid")
    sheet = {layer: rcx[layer][0] * rcx[layer][1] for layer in rcx}
    straps = {layer: (width, pitch) for layer, width, pitch in GRID}
    macro_count = sum(count for _, _, count, _, _ in MACROS)
    macro_power = macro_count * MACRO_POWER_MW
    budget = IR_BLOCK_PCT / 100 * supply
    table(["layer", "ohm/sq (extraction rules)", "strap width (um)", "pitch per net (um)", "direction"],
          [[layer, f"{sheet[layer]:.3f}", w, p, "along rows" if p == straps["M1"][1] else tech[layer]["direction"].lower()]
           for layer, w, p in GRID])
    print(f"  M5 over the macros: pitch {MACRO_M5_PITCH} um per net")

    # Signal tracks that the straps take
    for layer in ("M5", "M6", "M7"):
        width, pitch = straps[layer]
        taken = 2 * math.ceil((width + tech[layer]["pitch"]) / tech[layer]["pitch"])
        print(f"  {layer} straps take {taken} of {pitch / tech[layer]['pitch']:.1f} tracks a pitch, "
              f"{100 * taken * tech[layer]['pitch'] / pitch:.0f}%")
    print(f"  supply {supply} V, block share {IR_BLOCK_PCT}% = {budget * 1e3:.2f} mV, "
          f"chip share {IR_LIMIT_PCT - IR_BLOCK_PCT}% = {(IR_LIMIT_PCT - IR_BLOCK_PCT) / 100 * supply * 1e3:.2f} mV")
    print(f"  macros: {macro_count} x {MACRO_POWER_MW} mW = {macro_power:.0f} mW")

    # Uniformly loaded strap fed at both ends by the layer above
    def line_drop(current_density, pitch, length, layer, width):
        current = current_density * pitch * length
        resistance = sheet[layer] * length / width
        return current * resistance / 8

    def upper(density, path):
        for lower, above in (("M6", "M7"), ("M7", "M8"), ("M8", "M9")):
            path[lower] = line_drop(density, straps[lower][1], straps[above][1], lower, straps[lower][0])
        return path

    def drops(cell_power):
        macro_area = sum(count * macro_views[m][0] * macro_views[m][1] for _, m, count, _, _ in MACROS)
        free_area = core_width * core_height - macro_area - channel_area
        logic = cell_power * 1e-3 / supply / free_area
        rail_conductance = straps["M1"][0] / sheet["M1"] + straps["M2"][0] / sheet["M2"]
        rail_current = logic * straps["M1"][1] * straps["M5"][1]
        logic_path = upper(logic, {
            "M1+M2 rails": rail_current * (straps["M5"][1] / rail_conductance) / 8,
            "rail via stack": rail_current * (vias["V2"] + vias["V3"] + vias["V4"]),
            "M5": line_drop(logic, straps["M5"][1], straps["M6"][1], "M5", straps["M5"][0]),
        })

        # Macro rows draw their power over the macro and its channel only
        worst_macro = {}
        for master in sorted({m for _, m, _, _, _ in MACROS}):
            width, height, pins, _ = macro_views[master]
            density = MACRO_POWER_MW * 1e-3 / supply / (width * height)
            row_density = density * width / (width + CHANNEL)
            rails = sorted({r[1] for r in pins["VDD"]["rects"]})
            rail_pitch = (rails[-1] - rails[0]) / (len(rails) - 1)
            rail_width = pins["VDD"]["rects"][0][3] - pins["VDD"]["rects"][0][1]
            path = upper(row_density, {
                "macro M4 rails": line_drop(density, rail_pitch, MACRO_M5_PITCH, "M4", rail_width),
                "M5": line_drop(density, MACRO_M5_PITCH, straps["M6"][1], "M5", straps["M5"][0]),
            })
            if not worst_macro or sum(path.values()) > sum(worst_macro["path"].values()):
                worst_macro = {"master": master, "path": path, "density": density}
        return logic_path, worst_macro

    def describe(path):
        return ", ".join(f"{k} {v * 1e3:.3f}" for k, v in path.items())

    logic_path, macro_path = drops(0.0)
    macro_drop = sum(macro_path["path"].values())
    print(f"  worst macro {macro_path['master']} at {macro_path['density'] * supply * 1e6:.1f} W/mm2: "
          f"{macro_drop * 1e3:.3f} mV, "
          f"{100 * macro_drop / supply:.3f}% ({describe(macro_path['path'])} mV)")
    check(macro_drop <= budget / 2, "macro drop takes more than half the block share")

    # Find the cell power that uses up the block share
    low, high = 0.0, 5000.0
    for _ in range(60):
        middle = (low + high) / 2
        logic_path, macro_path = drops(middle)
        if sum(logic_path.values()) > budget:
            high = middle
        else:
            low = middle
    logic_path, macro_path = drops(low)
    print(f"  cell power that reaches the block share in the logic area: {low:.0f} mW "
          f"({describe(logic_path)} mV)")
    check(low > macro_power, "grid holds less cell power than the macros draw")
    if cell_power_mw is not None:
        logic_path, macro_path = drops(cell_power_mw)
        worst = sum(logic_path.values())
        print(f"  at {cell_power_mw} mW of cells: {worst * 1e3:.3f} mV = {100 * worst / supply:.3f}%")
        check(worst <= budget, "drop above the block share")
    return low, macro_drop


# Clock

def clock_plan(core_width, core_height, clock_x, rc, libraries, flop):
    heading("Clock")
    lvt = libraries["INVBUF_LVT_SS"]
    rvt = libraries["INVBUF_RVT_SS"]
    seq = libraries["SEQ_LVT_SS"]
    macro = libraries["fakeregfile_128x64"]
    resistance, capacitance = rc["M5"]
    buffer = "BUFx12f_ASAP7_75t_L"
    intrinsic, drive_resistance = drive(lvt, buffer, "Y", "A", CLOCK_SLEW)
    buffer_cap = pin_capacitance(lvt, buffer, "A")
    rvt_name = buffer.replace("_L", "_R")
    lvt_delay = delay(lvt, buffer, "Y", "A", CLOCK_SLEW, 23.04)
    rvt_delay = delay(rvt, rvt_name, "Y", "A", CLOCK_SLEW, 23.04)

    # Trunk to the farthest corner
    reach = max(clock_x, core_width - clock_x) + core_height
    best = None
    for repeaters in range(0, 6):
        segment = reach / (repeaters + 1)
        total = 0.0
        for _ in range(repeaters + 1):
            total += intrinsic + drive_resistance * (capacitance * segment + buffer_cap) * 1e-3
            total += elmore(resistance, capacitance, segment, buffer_cap, 0.0) * 1e-3
        if best is None or total < best[1]:
            best = (repeaters, total)

    # Leaf stages
    flop_cap = flop["clk_cap"]
    macro_clock_cap = pin_capacitance(macro, "fakeregfile_128x64", "rclk")
    leaf_flops = 24
    leaf_wire = 40.0
    flop_leaf = delay(lvt, buffer, "Y", "A", CLOCK_SLEW, leaf_flops * flop_cap + capacitance * leaf_wire)
    gate_load = buffer_cap + capacitance * 20.0
    gate = delay(seq, "ICGx1_ASAP7_75t_L", "GCLK", "CLK", CLOCK_SLEW, gate_load)
    macro_load = 2 * macro_clock_cap + capacitance * 10.0
    macro_leaf = {}
    for name in ("BUFx6f_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L", "BUFx24_ASAP7_75t_L"):
        macro_leaf[name] = delay(lvt, name, "Y", "A", CLOCK_SLEW, macro_load)
    closest = min(macro_leaf, key=lambda n: abs(macro_leaf[n] - flop_leaf))
    trunk_spacing = math.sqrt(2 * (intrinsic + drive_resistance * buffer_cap * 1e-3) * 1e3 / (resistance * capacitance))
    level = delay(lvt, buffer, "Y", "A", CLOCK_SLEW, 8 * buffer_cap + capacitance * 30.0)
    remaining = INSERTION - best[1] - gate - flop_leaf
    levels = int(remaining // level) if remaining > 0 else 0
    table(["figure", "value"], [
        ["clk pin x (um, core)", f"{clock_x:.2f}"],
        ["farthest sink, Manhattan (um)", f"{reach:.1f}"],
        ["M5 resistance, capacitance", f"{resistance:.2f} ohm/um, {capacitance:.4f} fF/um"],
        [f"trunk, {buffer} repeaters", f"{best[0]}, {best[1]:.1f} ps"],
        ["clock gate ICGx1, one buffer and 20 um", f"{gate:.1f} ps"],
        [f"flop leaf, {leaf_flops} flops and {leaf_wire:.0f} um", f"{flop_leaf:.1f} ps"],
        ["distribution level, 8 buffers and 30 um", f"{level:.1f} ps"],
        ["left for distribution levels", f"{remaining:.1f} ps, {levels} levels"],
        ["flop clock pin (SDFHx1)", f"{flop_cap:.3f} fF"],
        ["macro clock pin (rclk, wclk each)", f"{macro_clock_cap:.1f} fF"],
        ["macro leaf load, two pins and 10 um", f"{macro_load:.1f} fF"],
        *[[f"macro leaf {n.split('_')[0]}", f"{d:.1f} ps"] for n, d in macro_leaf.items()],
        ["macro leaf closest to the flop leaf", closest.split("_")[0]],
        ["repeater spacing on M5 by the wire-equals-buffer rule", f"{trunk_spacing:.0f} um"],
        [f"{buffer} at 23 fF, LVT and RVT", f"{lvt_delay:.1f} and {rvt_delay:.1f} ps, ratio {rvt_delay / lvt_delay:.2f}"],
    ])
    check(levels >= 2, "fewer than two distribution levels fit in the insertion target")
    return {"trunk": best, "gate": gate, "flop_leaf": flop_leaf, "level": level, "levels": levels,
            "macro_leaf": macro_leaf, "ratio": rvt_delay / lvt_delay}


# Timing budget

def sequential(libraries):
    heading("Sequential cells")
    seq = libraries["SEQ_LVT_SS"]
    fast = libraries["SEQ_LVT_FF"]
    rows = []
    figures = {}
    for name, output in [("SDFHx1_ASAP7_75t_L", "QN"), ("SDFHx2_ASAP7_75t_L", "QN"), ("SDFHx3_ASAP7_75t_L", "QN"),
                         ("SDFHx4_ASAP7_75t_L", "QN"), ("DFFHQNx1_ASAP7_75t_L", "QN")]:
        clock_to_q = delay(seq, name, output, "CLK", CLOCK_SLEW, FLOP_LOAD, "rising_edge")
        clock_to_q_fast = delay(fast, name, output, "CLK", CLOCK_SLEW, FLOP_LOAD, "rising_edge")
        setup = constraint(seq, name, "D", "CLK", "setup_rising", DATA_SLEW, CLOCK_SLEW)
        hold = constraint(fast, name, "D", "CLK", "hold_rising", DATA_SLEW, CLOCK_SLEW)
        figures[name] = {"tcq": clock_to_q, "tcq_fast": clock_to_q_fast, "setup": setup, "hold": hold,
                         "clk_cap": pin_capacitance(seq, name, "CLK"), "d_cap": pin_capacitance(seq, name, "D"),
                         "area": cell_area(seq, name)}
        rows.append([name, f"{clock_to_q:.1f}", f"{setup:.1f}", f"{clock_to_q_fast:.1f}", f"{hold:.1f}",
                     f"{figures[name]['clk_cap']:.3f}"])
    table(["cell", "CLK to QN SS (ps)", "setup SS (ps)", "CLK to QN FF (ps)", "hold FF (ps)", "CLK cap (fF)"], rows)
    print(f"  at clock slew {CLOCK_SLEW} ps, data slew {DATA_SLEW} ps, load {FLOP_LOAD} fF")

    macro_rows = []
    macro = {}
    for master in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"):
        library = libraries[master]
        clock_to_out = delay(library, master, "rdata_out", "rclk", CLOCK_SLEW, FLOP_LOAD, "rising_edge")
        setups = [constraint(library, master, p, c, "setup_rising", DATA_SLEW, CLOCK_SLEW)
                  for p, c in (("wdata_in", "wclk"), ("waddr_in", "wclk"), ("wen_in", "wclk"),
                               ("raddr_in", "rclk"), ("ren_in", "rclk"))]
        holds = [constraint(library, master, p, c, "hold_rising", DATA_SLEW, CLOCK_SLEW)
                 for p, c in (("wdata_in", "wclk"), ("waddr_in", "wclk"), ("wen_in", "wclk"),
                              ("raddr_in", "rclk"), ("ren_in", "rclk"))]
        macro[master] = {"tco": clock_to_out, "setup": max(setups), "hold": max(holds)}
        macro_rows.append([master, f"{clock_to_out:.0f}", f"{max(setups):.0f}", f"{max(holds):.0f}",
                           f"{library.voltage}"])
    table(["macro", "clock to rdata (ps)", "setup (ps)", "hold (ps)", "view voltage (V)"], macro_rows)
    return figures, macro


def budgets(flops, macro, pass_best):
    heading("Timing budget at SS")
    scan = max(flops[n]["tcq"] for n in flops if n.startswith("SDFH"))
    setup = max(flops[n]["setup"] for n in flops if n.startswith("SDFH"))
    clock_ocv = INSERTION * (LATE - EARLY)
    tco = max(m["tco"] for m in macro.values())
    macro_setup = max(m["setup"] for m in macro.values())
    common = PERIOD - SETUP_UNCERTAINTY - SKEW - clock_ocv
    flop_logic = (common - scan * LATE - setup) / LATE
    read_logic = (common - tco * MACRO_LATE - setup) / LATE
    write_logic = (common - scan * LATE - macro_setup) / LATE
    pass_path = pass_best[4] * LATE
    pass_slack = common - scan * LATE - setup - pass_path
    input_room = PERIOD - ATTR_DELAY - SETUP_UNCERTAINTY - PORT_SKEW - setup
    output_room = PERIOD - ATTR_DELAY - SETUP_UNCERTAINTY - PORT_SKEW - scan * LATE
    rows = [
        ["flop to flop", f"{PERIOD:.0f} - {SETUP_UNCERTAINTY:.0f} - {SKEW:.0f} - {clock_ocv:.0f} - "
                         f"{scan:.0f}x{LATE} - {setup:.0f}, over {LATE}", f"{flop_logic:.0f} ps of logic"],
        ["macro read", f"{PERIOD:.0f} - {SETUP_UNCERTAINTY:.0f} - {SKEW:.0f} - {clock_ocv:.0f} - "
                       f"{tco:.0f}x{MACRO_LATE} - {setup:.0f}, over {LATE}", f"{read_logic:.0f} ps of logic and wire"],
        ["macro write, read address", f"{PERIOD:.0f} - {SETUP_UNCERTAINTY:.0f} - {SKEW:.0f} - {clock_ocv:.0f} - "
                                      f"{scan:.0f}x{LATE} - {macro_setup:.0f}, over {LATE}",
         f"{write_logic:.0f} ps of logic"],
        ["attr_in_data to stage 1", f"{PERIOD:.0f} - {ATTR_DELAY:.0f} - {SETUP_UNCERTAINTY:.0f} - "
                                    f"{PORT_SKEW:.0f} - {setup:.0f}", f"{input_room:.0f} ps for the input path"],
        ["stage 1 to stage 2", f"{PERIOD:.0f} - {SETUP_UNCERTAINTY:.0f} - {SKEW:.0f} - {clock_ocv:.0f} - "
                               f"{scan:.0f}x{LATE} - {setup:.0f} - {pass_best[4]:.0f}x{LATE}",
         f"{pass_slack:.0f} ps of slack"],
        ["stage 2 to attr_out_data", f"{PERIOD:.0f} - {ATTR_DELAY:.0f} - {SETUP_UNCERTAINTY:.0f} - "
                                     f"{PORT_SKEW:.0f} - {scan:.0f}x{LATE}", f"{output_room:.0f} ps for the output path"],
    ]
    table(["path", "arithmetic (ps)", "result"], rows)
    check(flop_logic > 700, "flop to flop leaves under 700 ps of logic")
    check(read_logic > 600, "macro read leaves under 600 ps")
    check(pass_slack > 0, "pass-through stage 1 to stage 2 fails setup")
    return {"flop_logic": flop_logic, "read_logic": read_logic, "write_logic": write_logic,
            "pass_slack": pass_slack, "input_room": input_room, "output_room": output_room}


def hold_buffers(flops, macro, libraries, macro_views, cell_area_um2):
    heading("Hold at the macro inputs")
    fast = libraries["INVBUF_LVT_FF"]
    buffer = "BUFx2_ASAP7_75t_L"
    step = delay(fast, buffer, "Y", "A", DATA_SLEW, 1.0) * EARLY
    area = cell_area(fast, buffer)
    fastest = min(flops[n]["tcq_fast"] for n in flops if n.startswith("SDFH")) * EARLY
    hold = max(m["hold"] for m in macro.values())
    inputs = 0
    for _, master, count, _, _ in MACROS:
        pins = macro_views[master][2]
        timed = [p for p, v in pins.items() if v["direction"] == "INPUT" and v["use"] == "SIGNAL"
                 and not p.startswith("wmask") and "clk" not in p]
        inputs += count * len(timed)
    limit = 0.10 * cell_area_um2
    rows = []
    worst_skew_that_fits = 0
    for skew in (0, 10, 20, 30, 40, 60, 80):
        need = hold + HOLD_UNCERTAINTY + skew - fastest
        count = max(0, math.ceil(need / step))
        total = inputs * count * area
        rows.append([skew, f"{need:.1f}", count, f"{total:.0f}", f"{100 * total / cell_area_um2:.1f}%"])
        if total <= limit:
            worst_skew_that_fits = skew
    table(["local skew (ps)", "hold to cover (ps)", "BUFx2 an input", "area (um2)", "of cell area"], rows)
    print(f"  {inputs} timed macro inputs (write mask tied high), BUFx2 {step:.1f} ps at FF, area {area} um2; "
          f"fastest flop CLK to QN at FF {fastest:.1f} ps")
    check(worst_skew_that_fits >= 20, "hold buffers at the macros exceed 10% of cell area at 20 ps local skew")

    # Input ports against their register's clock offset
    print()
    port_inputs = sum(CLOCKED_INPUTS.values())
    flop_hold = max(flops[n]["hold"] for n in flops if n.startswith("SDFH"))
    port_buffer = delay(fast, buffer, "Y", "A", DATA_SLEW, FLOP_LOAD) * EARLY
    rows = []
    for offset in (-PORT_SKEW, 0.0, PORT_SKEW):
        need = flop_hold + HOLD_UNCERTAINTY + offset - port_buffer
        count = max(0, math.ceil(need / step))
        rows.append([f"{offset:+.0f}", f"{need:.1f}", count, f"{port_inputs * count * area:.0f}"])
    table(["register clock from mean (ps)", "hold left after the port buffer (ps)", "BUFx2 an input",
           "area over the input ports (um2)"], rows)
    print(f"  {port_inputs} clk input ports, minimum input delay 0, flop hold {flop_hold:.1f} ps at FF, "
          f"port buffer {port_buffer:.1f} ps")
    return worst_skew_that_fits, inputs


def main():
    parser = argparse.ArgumentParser(description="Floorplan and budget figures from the kit's views")
    parser.add_argument("--cell-area", type=float, default=7000.0, help="synthesized cell area, um2")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--cell-power", type=float, default=None, help="cell power from a power run, mW")
    options = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "asap7"
    lib = platform / "lib" / "NLDM"
    lef = platform / "lef"

    # Read the kit
    print(f"Reading views under {platform}")
    tech = read_tech_lef(lef / "asap7_tech_1x_201209.lef")
    site = read_site(lef / "asap7sc7p5t_28_L_1x_220121a.lef")
    rc, vias = read_set_rc(platform / "setRC.tcl")
    rcx = read_rcx_resistance(platform / "rcx_patterns.rules")
    macro_views = {m: read_macro_lef(lef / f"{m}.lef") for m in
                   ("fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46")}
    libraries = {
        "SEQ_LVT_SS": Liberty(lib / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"),
        "SEQ_LVT_FF": Liberty(lib / "asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib"),
        "SEQ_LVT_TT": Liberty(lib / "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"),
        "INVBUF_LVT_SS": Liberty(lib / "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"),
        "INVBUF_RVT_SS": Liberty(lib / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"),
        "INVBUF_LVT_FF": Liberty(lib / "asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz"),
    }
    for master in macro_views:
        libraries[master] = Liberty(lib / f"{master}.lib")
    print(f"  M6 resistance: setRC.tcl {rc['M6'][0]:.2f} ohm/um, extraction rules {rcx['M6'][0]:.2f} ohm/um")

    for corner in ("SS", "TT", "FF"):
        library = libraries[f"SEQ_LVT_{corner}"]
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", library.text).group(1)
        print(f"  corner {corner}: {library.voltage} V, {temperature} C")

    macro_area = sum(count * macro_views[m][0] * macro_views[m][1] for _, m, count, _, _ in MACROS)
    flops, macro = sequential(libraries)
    flop = flops["SDFHx1_ASAP7_75t_L"]

    core_width, core_height, margin_x, margin_y = outline(options.cell_area, macro_area, options.utilization,
                                                          options.aspect, site)
    placements, band_bottom, band_top, channel_area, spans = macro_rows(core_width, core_height, macro_views, tech,
                                                                     options.aspect, options.utilization, macro_area)
    free = core_width * core_height - macro_area - channel_area
    print(f"  channels under blockage {channel_area:.0f} um2; placeable area {free:.0f} um2, "
          f"cell density there {100 * options.cell_area / free:.1f}%")
    clock_x = pins_plan(core_width, core_height, margin_x, margin_y, tech, band_bottom, band_top, spans)

    buffers = {}
    for name in ("BUFx4f_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L"):
        intrinsic, resistance = drive(libraries["INVBUF_LVT_SS"], name, "Y", "A", DATA_SLEW)
        buffers[name.split("_")[0]] = (intrinsic, resistance, pin_capacitance(libraries["INVBUF_LVT_SS"], name, "A"))
    pass_best, _ = pass_through(core_width, rc, vias, buffers, flop)

    supply = libraries["SEQ_LVT_TT"].voltage
    power_grid(core_width, core_height, channel_area, macro_views, rcx, vias, tech, supply, options.cell_power)
    clock_plan(core_width, core_height, clock_x, rc, libraries, flop)
    budgets(flops, macro, pass_best)
    hold_buffers(flops, macro, libraries, macro_views, options.cell_area)

    heading("Macro placements (core coordinates, um)")
    for name, master, x, y, orientation in placements:
        print(f"  {name:15s} {master:20s} {x:8.3f} {y:8.3f} {orientation}")

    print()
    if failures:
        print(f"FAIL: {len(failures)} plan check(s) failed")
        for message in failures:
            print(f"  {message}")
        return 1
    print("PASS: every plan check holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
