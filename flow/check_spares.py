#!/usr/bin/env python3
# Spare cell check of a layout

import argparse
import collections
import re
import sys

AREA_SHARE_RANGE = (1.5, 3.0)
REACH_LIMIT = 20.0
CLUSTER_SIZE_LIMIT = (8.0, 4.0)
TIE_PAIR_LIMIT = 1.0

# Mix of each numbered cluster and of the ring clock's group: kind, master pattern and count
CLUSTER_MIX = {
    "nand2": (r"NAND2x[1-9][0-9]*_ASAP7_75t_L", 4),
    "nor2": (r"NOR2x[1-9][0-9]*_ASAP7_75t_L", 4),
    "inv": (r"INVx[1-9][0-9]*_ASAP7_75t_L", 4),
    "aoi22": (r"AOI22x[1-9][0-9]*_ASAP7_75t_L", 2),
    "oai22": (r"OAI22x[1-9][0-9]*_ASAP7_75t_L", 2),
    "xor2": (r"XOR2x[1-9][0-9]*_ASAP7_75t_L", 2),
    "buf": (r"BUFx([2-9]|[1-9][0-9])f?_ASAP7_75t_L", 2),
    "invx4": (r"INVx([4-9]|[1-9][0-9])_ASAP7_75t_L", 2),
    "flop": (r"SDFHx[1-9]_ASAP7_75t_L", 4),
    "tie": (r"TIE(LO|HI)x1_ASAP7_75t_L", 1),
}
RING_MIX = {
    "flop": (r"SDFHx[1-9]_ASAP7_75t_L", 4),
    "tie": (r"TIE(LO|HI)x1_ASAP7_75t_L", 1),
}
CLOCK_OF_GROUP = {"ring": "ring_clk"}
# Tied inputs of each kind, and the kinds whose output a low input fixes. Where each input that
# leaves its cell free to switch has a tie cell of its own (--ties by_input), a cluster's shared
# tie cell holds only inputs of these kinds, and every other tie cell one input.
TIED_INPUTS = {"nand2": 2, "nor2": 2, "inv": 1, "aoi22": 4, "oai22": 4, "xor2": 2, "buf": 1, "invx4": 1, "flop": 1}
HELD_BY_LOW = {"nand2", "inv", "buf", "invx4"}
CORE_CLOCK = "clk"

SPARE_NAME = re.compile(r"^spare_([0-9]+|ring)_([a-z0-9]+)_([0-9]+)$")
REVISION_TIE = re.compile(r"^u_regs\.gen_metal_revision\[([0-9]+)\]\.u_bit\.u_(low|high)$")
REVISION_PREFIX = "u_regs.gen_metal_revision["
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL"}
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REPEATER = re.compile(r"^(BUF|HB|INV)")
LOCKUP = re.compile(r"^DLL")
SCAN_OUTPUT_GATE = re.compile(r"^AND2")

failures = []


def judge(condition, message):
    print(f"check_spares: {'pass' if condition else 'FAIL'}: {message}")
    if not condition:
        failures.append(message)


def stop(message):
    print(f"check_spares: FAIL: {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def read_masters(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "pins": {}}
                    pin = None
                elif name is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif pin is None and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:])
                elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", name]:
                    name = None
    return masters


# DEF statements of the sections that the check reads, each as its list of words
def read_def(path):
    layout = {"units": None, "components": {}, "nets": {}, "regions": {}, "blockages": []}
    sections = {"COMPONENTS", "NETS", "REGIONS", "BLOCKAGES"}
    skipped = {"PINS", "SPECIALNETS", "VIAS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "FILLS"}
    section = None
    statement = []
    seen = set()
    ended = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                elif words[0] == "UNITS" and len(words) >= 4:
                    layout["units"] = int(words[3])
                elif words[0] in sections:
                    section = words[0]
                    seen.add(section)
                elif words[0] in skipped:
                    section = "skip " + words[0]
                continue
            if words[0] == "END" and len(words) > 1 and section.endswith(words[1]):
                section = None
                statement = []
                continue
            if section.startswith("skip"):
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            record, statement = statement, []
            if record[0] != "-":
                raise ValueError(f"{section}: unparsed statement '{' '.join(record[:6])}'")
            store(layout, section, record)
    if section is not None or not ended:
        raise ValueError(f"the file ends inside {section or 'the design'}")
    missing = {"COMPONENTS", "NETS", "REGIONS"} - seen
    if missing or layout["units"] is None:
        raise ValueError(f"no {', '.join(sorted(missing)) or 'UNITS'} section")
    return layout


def store(layout, section, record):
    if section == "COMPONENTS":
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in record:
                at = record.index(status)
                place = (int(record[at + 2]), int(record[at + 3]), record[at + 5])
        layout["components"][clean(record[1])] = {"master": record[2], "place": place}
    elif section == "NETS":
        pins = []
        at = 2
        while at + 3 < len(record) and record[at] == "(":
            if record[at + 3] != ")":
                raise ValueError(f"NETS: unparsed connection of {record[1]}")
            pins.append((clean(record[at + 1]), record[at + 2]))
            at += 4
        layout["nets"][clean(record[1])] = pins
    elif section == "REGIONS":
        boxes = []
        at = 2
        while at + 7 < len(record) and record[at] == "(":
            boxes.append(tuple(int(record[at + k]) for k in (1, 2, 5, 6)))
            at += 8
        if not boxes:
            raise ValueError(f"REGIONS: no box in {record[1]}")
        # A region without TYPE FENCE takes the spares that lie wholly in it into its group
        if "FENCE" in record[at:]:
            layout["regions"][record[1]] = boxes
    elif section == "BLOCKAGES" and record[1] == "PLACEMENT":
        if "SOFT" in record or "PARTIAL" in record:
            return
        at = record.index("RECT")
        layout["blockages"].append(tuple(int(record[at + k]) for k in (2, 3, 6, 7)))


def read_chains(path):
    chains = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] != "chain" or len(words) < 3 or not words[1].isdigit():
                raise ValueError(f"unparsed line '{line.strip()[:60]}'")
            chains[int(words[1])] = [clean(word) for word in words[2:]]
    if not chains:
        raise ValueError("no chain")
    return chains


class Layout:
    def __init__(self, layout, masters):
        self.units = layout["units"]
        self.components = layout["components"]
        self.masters = masters
        self.net_of = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for net, pins in layout["nets"].items():
            for instance, pin in pins:
                if instance == "PIN":
                    kind = "PORT"
                    self.net_of[("PIN", pin)] = net
                else:
                    self.net_of[(instance, pin)] = net
                    kind = self.direction(instance, pin)
                if kind == "OUTPUT" or (instance == "PIN" and not pin.startswith("scan_out")):
                    self.drivers[net].append((instance, pin))
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.components[instance]["master"]

    def direction(self, instance, pin):
        master = self.masters.get(self.master(instance), {"pins": {}})
        return master["pins"].get(pin, {}).get("direction", "")

    def box(self, instance):
        component = self.components[instance]
        width, height = self.masters[component["master"]]["size"]
        x, y, orientation = component["place"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = x / self.units
        y = y / self.units
        return (x, y, x + width, y + height)

    def center(self, instance):
        x_low, y_low, x_high, y_high = self.box(instance)
        return ((x_low + x_high) / 2, (y_low + y_high) / 2)

    def source(self, net, through):
        # Follow a net back through buffers and inverters, and lockup latches where asked, to the
        # cell or port that drives it, counting the inversions
        if net is None:
            return ("none", "no net", False)
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("none", f"{len(drivers)} drivers on {net}", inverted)
            instance, pin = drivers[0]
            if instance == "PIN":
                return ("port", pin, inverted)
            master = self.master(instance)
            if REPEATER.match(master):
                inverted ^= master.startswith("INV")
                net = self.net_of.get((instance, "A"))
            elif through and LOCKUP.match(master):
                net = self.net_of.get((instance, "D"))
            else:
                return ("cell", instance, inverted)
        return ("none", f"no driver behind {net}", inverted)

    def successors(self, net):
        # Scan inputs, scan outputs and other loads reached from a net through buffers,
        # inverters, lockup latches and the scan output gates
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "PIN":
                    found.append(("port", pin, inverted))
                    continue
                master = self.master(instance)
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif REPEATER.match(master) and pin == "A":
                    pending.append((self.net_of.get((instance, "Y")), inverted ^ master.startswith("INV")))
                elif LOCKUP.match(master) and pin == "D":
                    pending.append((self.net_of.get((instance, "Q")), inverted))
                elif SCAN_OUTPUT_GATE.match(master) and instance.startswith("scan_out_gate"):
                    pending.append((self.net_of.get((instance, "Y")), inverted))
                else:
                    found.append(("other", f"{instance}/{pin}", inverted))
        return found


def physical(masters, master):
    kind = masters[master]["class"]
    return kind.startswith("BLOCK") or kind in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(master)


def overlaps(one, other):
    return one[0] < other[2] and one[2] > other[0] and one[1] < other[3] and one[3] > other[1]


def check_groups(layout, groups):
    # Each group must hold its mix exactly, with the allowed masters
    full = []
    faults = []
    for group, kinds in sorted(groups.items(), key=lambda item: (not item[0].isdigit(), int(item[0]) if item[0].isdigit() else 0)):
        mix = RING_MIX if group == "ring" else CLUSTER_MIX
        problems = []
        for kind, (pattern, count) in mix.items():
            names = kinds.get(kind, [])
            if len(names) != count:
                problems.append(f"{len(names)} {kind} for {count}")
            wrong = [layout.master(name) for name in names if not re.fullmatch(pattern, layout.master(name))]
            if wrong:
                problems.append(f"{kind} of {wrong[0]}")
        extra = sorted(set(kinds) - set(mix))
        if extra:
            problems.append(f"unknown kinds {extra}")
        if problems:
            faults.append(f"{group}: {', '.join(problems)}")
        elif group != "ring":
            full.append(group)
    return full, faults


def table(layout, groups):
    rows = collections.defaultdict(lambda: [0, 0.0])
    for group, kinds in groups.items():
        for kind, names in kinds.items():
            for name in names:
                master = layout.master(name)
                clock = CLOCK_OF_GROUP.get(group, CORE_CLOCK) if kind == "flop" else "-"
                width, height = layout.masters[master]["size"]
                rows[(kind, master, clock)][0] += 1
                rows[(kind, master, clock)][1] += width * height
    print(f"check_spares: {'Kind':8s} {'Master':22s} {'Clock':9s} {'Cells':>6s} {'Area um2':>9s}")
    for (kind, master, clock), (count, area) in sorted(rows.items()):
        print(f"check_spares: {kind:8s} {master:22s} {clock:9s} {count:6d} {area:9.2f}")
    total = sum(count for count, _ in rows.values())
    area = sum(area for _, area in rows.values())
    print(f"check_spares: {'Total':8s} {'':22s} {'':9s} {total:6d} {area:9.2f}")


def check_area(layout, spares):
    cell_area = 0.0
    spare_area = 0.0
    cells = 0
    for name, component in layout.components.items():
        if physical(layout.masters, component["master"]):
            continue
        width, height = layout.masters[component["master"]]["size"]
        cell_area += width * height
        cells += 1
        if name in spares:
            spare_area += width * height
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    judge(AREA_SHARE_RANGE[0] <= share <= AREA_SHARE_RANGE[1],
          f"{len(spares)} spare cells take {spare_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 in {cells} cells "
          f"({cell_area - spare_area:.1f} um2 in {cells - len(spares)} cells without them), "
          f"bounds {AREA_SHARE_RANGE[0]}% to {AREA_SHARE_RANGE[1]}%")


def check_reach(layout, groups, full):
    # Manhattan distance from the center of every standard cell to the center of the nearest
    # full cluster, the cluster's center being that of its cells' bounding box
    centers = []
    widest = (0.0, None)
    tallest = (0.0, None)
    for group in full:
        boxes = [layout.box(name) for names in groups[group].values() for name in names]
        x_low = min(box[0] for box in boxes)
        y_low = min(box[1] for box in boxes)
        x_high = max(box[2] for box in boxes)
        y_high = max(box[3] for box in boxes)
        centers.append(((x_low + x_high) / 2, (y_low + y_high) / 2))
        widest = max(widest, (x_high - x_low, group))
        tallest = max(tallest, (y_high - y_low, group))
    judge(widest[0] <= CLUSTER_SIZE_LIMIT[0] and tallest[1] is not None and tallest[0] <= CLUSTER_SIZE_LIMIT[1],
          f"every cluster is compact: widest {widest[0]:.2f} um (cluster {widest[1]}), tallest {tallest[0]:.2f} um "
          f"(cluster {tallest[1]}), limit {CLUSTER_SIZE_LIMIT[0]:.0f} by {CLUSTER_SIZE_LIMIT[1]:.0f} um")

    # Buckets of 20 um, so each cell is measured against the clusters near it first
    bucket = REACH_LIMIT
    nearby = collections.defaultdict(list)
    for x, y in centers:
        nearby[(int(x // bucket), int(y // bucket))].append((x, y))
    worst = (-1.0, None, None)
    total = 0.0
    count = 0
    for name, component in layout.components.items():
        if physical(layout.masters, component["master"]):
            continue
        x, y = layout.center(name)
        column, row = int(x // bucket), int(y // bucket)
        candidates = [center for dx in (-1, 0, 1) for dy in (-1, 0, 1) for center in nearby.get((column + dx, row + dy), [])]
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in candidates), default=float("inf"))
        if distance > REACH_LIMIT:
            distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centers), default=float("inf"))
        total += distance
        count += 1
        if distance > worst[0]:
            worst = (distance, name, (x, y))
    mean = total / count if count else float("inf")
    where = f"{worst[1]} at {worst[2][0]:.1f}, {worst[2][1]:.1f} um" if worst[1] else "no cell"
    judge(bool(centers) and worst[0] <= REACH_LIMIT,
          f"every standard cell lies within {worst[0]:.2f} um (Manhattan, center to center) of a full cluster, "
          f"limit {REACH_LIMIT:.0f} um; mean {mean:.2f} um; farthest {where}")


def check_keepouts(layout, spares, regions, blockages):
    macros = [layout.box(name) for name, component in layout.components.items()
              if layout.masters[component["master"]]["class"].startswith("BLOCK")]
    units = layout.units
    fences = [(name, tuple(value / units for value in box)) for name, boxes in regions.items() for box in boxes]
    blocked = [tuple(value / units for value in box) for box in blockages]
    inside = []
    for name in sorted(spares):
        box = layout.box(name)
        for region, fence in fences:
            if overlaps(box, fence):
                inside.append(f"{name} in {region}")
        if any(overlaps(box, keepout) for keepout in macros + blocked):
            inside.append(f"{name} on a macro or channel")
    judge(bool(fences), f"{len(fences)} fences read from the REGIONS section")
    judge(not inside, f"no spare cell lies in a fence, on a macro or in a channel ({len(inside)} do) {inside[:3]}")


def own_ties(mix):
    return sum(count * TIED_INPUTS[kind] for kind, (_, count) in mix.items() if kind in TIED_INPUTS and kind not in HELD_BY_LOW)


def check_connections(layout, groups, chains, used, ties):
    position = {}
    for index, chain in chains.items():
        for place, flop in enumerate(chain):
            position[flop] = (index, place)
    tied = 0
    misses = []
    for group, kinds in groups.items():
        for kind, names in kinds.items():
            for name in names:
                if name in used:
                    continue
                master = layout.masters[layout.master(name)]
                if kind == "tie":
                    net = next((layout.net_of.get((name, pin)) for pin, info in master["pins"].items()
                                if info["direction"] == "OUTPUT"), None)
                    loads = layout.loads.get(net, [])
                    strangers = [instance for instance, _ in loads if instance not in used
                                 and not SPARE_NAME.match(instance)]
                    if not loads or strangers:
                        misses.append(f"{name} ties {net} with {len(loads)} loads, {strangers[:1]} no spare")
                    free = [instance for instance, _ in loads if SPARE_NAME.match(instance)
                            and SPARE_NAME.match(instance).group(2) not in HELD_BY_LOW]
                    if ties == "by_input" and free and len(loads) != 1:
                        misses.append(f"{name} ties {net} with {len(loads)} loads, {free[:1]} among them free to switch")
                    continue
                for pin, info in master["pins"].items():
                    if info["use"] in ("POWER", "GROUND"):
                        continue
                    net = layout.net_of.get((name, pin))
                    if kind == "flop" and pin in ("CLK", "SE", "SI", "QN"):
                        continue
                    if info["direction"] == "OUTPUT":
                        if net is not None:
                            misses.append(f"{name}/{pin} drives {net}")
                        continue
                    source = layout.source(net, through=False) if net else ("none", "no net", False)
                    if source[0] == "cell" and layout.master(source[1]).startswith("TIE"):
                        tied += 1
                    else:
                        misses.append(f"{name}/{pin} is not tied ({source[1]})")
                if kind == "flop":
                    misses += check_flop(layout, name, CLOCK_OF_GROUP.get(group, CORE_CLOCK), position, chains)
    return tied, misses


def check_flop(layout, name, clock, position, chains):
    misses = []
    kind, source, inverted = layout.source(layout.net_of.get((name, "CLK")), through=False)
    if (kind, source, inverted) != ("port", clock, False):
        misses.append(f"{name}/CLK traces to {kind} {source}, not the tree of {clock}")
    kind, source, inverted = layout.source(layout.net_of.get((name, "SE")), through=False)
    if (kind, source, inverted) != ("port", "scan_en", False):
        misses.append(f"{name}/SE traces to {kind} {source}, not scan_en")
    if name not in position:
        return misses + [f"{name} is on no chain of the chain file"]
    index, place = position[name]
    chain = chains[index]
    kind, source, inverted = layout.source(layout.net_of.get((name, "SI")), through=True)
    expected = ("port", f"scan_in[{index}]") if place == 0 else ("cell", chain[place - 1])
    if (kind, source) != expected:
        misses.append(f"{name}/SI traces to {kind} {source}, not chain {index}'s {expected[1]}")
    found = layout.successors(layout.net_of.get((name, "QN")))
    expected = ("port", f"scan_out[{index}]") if place == len(chain) - 1 else ("flop", chain[place + 1])
    if [(kind, item) for kind, item, _ in found] != [expected]:
        misses.append(f"{name}/QN reaches {[item for _, item, _ in found][:2]}, not chain {index}'s {expected[1]}")
    return misses


def check_revision_ties(layout, revision):
    ties = collections.defaultdict(dict)
    others = []
    for name in layout.components:
        found = REVISION_TIE.match(name)
        if found:
            ties[int(found.group(1))][found.group(2)] = name
        elif name.startswith(REVISION_PREFIX):
            others.append(name)
    judge(sorted(ties) == [0, 1, 2, 3] and all(len(pair) == 2 for pair in ties.values()) and not others,
          f"{sum(len(pair) for pair in ties.values())} metal revision tie cells of bits {sorted(ties)}, "
          f"no other cell of theirs {others[:2]}")
    for bit in sorted(ties):
        pair = ties[bit]
        if len(pair) != 2:
            continue
        wanted = "high" if (revision >> bit) & 1 else "low"
        problems = []
        read = "no read net"
        for side, master, pin in (("low", "TIELOx1_ASAP7_75t_L", "L"), ("high", "TIEHIx1_ASAP7_75t_L", "H")):
            name = pair[side]
            if layout.master(name) != master:
                problems.append(f"u_{side} is {layout.master(name)}")
            net = layout.net_of.get((name, pin))
            loads = layout.loads.get(net, []) if net else []
            drivers = layout.drivers.get(net, []) if net else []
            if side == wanted:
                reads = [instance for instance, _ in loads if not layout.master(instance).startswith("TIE")]
                if not reads or len(drivers) != 1:
                    problems.append(f"read net {net} of u_{side} has {len(drivers)} drivers and {len(reads)} loads")
                else:
                    read = f"{net} to {', '.join(reads[:2])}"
            elif loads:
                problems.append(f"u_{side} drives {len(loads)} loads")
        low_x, low_y = layout.center(pair["low"])
        high_x, high_y = layout.center(pair["high"])
        apart = abs(low_x - high_x) + abs(low_y - high_y)
        row = "in one row" if abs(low_y - high_y) < 1e-6 else f"{abs(low_y - high_y):.2f} um between rows"
        if abs(low_y - high_y) > 1e-6 or apart > TIE_PAIR_LIMIT:
            problems.append("pair apart")
        judge(not problems, f"metal revision bit {bit}: u_{wanted} drives {read}, the pair {apart:.3f} um apart "
              f"{row}, limit {TIE_PAIR_LIMIT:.0f} um and one row {problems}".rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition", help="DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the scan stitch")
    parser.add_argument("--revision", type=int, default=0, help="metal revision that the tie cells set")
    parser.add_argument("--used", help="file of spare cells that a metal change has taken, one a line")
    parser.add_argument("--ties", choices=("shared", "by_input"), default="shared",
                        help="one tie cell a cluster, or one more for each input free to switch")
    options = parser.parse_args()
    if options.ties == "by_input":
        CLUSTER_MIX["tie"] = (CLUSTER_MIX["tie"][0], 1 + own_ties(CLUSTER_MIX))
        RING_MIX["tie"] = (RING_MIX["tie"][0], own_ties(RING_MIX))

    print(f"check_spares: reading {options.definition}")
    try:
        masters = read_masters(options.lef)
        raw = read_def(options.definition)
        layout = Layout(raw, masters)
        chains = read_chains(options.chains)
        used = set()
        if options.used:
            with open(options.used) as text:
                used = {line.strip() for line in text if line.strip() and not line.startswith("#")}
    except (OSError, ValueError, IndexError) as error:
        stop(f"cannot read the inputs: {error}")

    unknown = sorted({c["master"] for c in layout.components.values() if c["master"] not in masters
                      or masters[c["master"]]["size"] is None})
    unplaced = [name for name, component in layout.components.items() if component["place"] is None]
    judge(bool(layout.components) and not unknown and not unplaced,
          f"{len(layout.components)} components, every one placed {unplaced[:2]} and with a LEF view {unknown[:3]}")
    if unknown or unplaced:
        stop("the layout cannot be measured")

    # Spares by group and kind
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for name in layout.components:
        found = SPARE_NAME.match(name)
        if found:
            groups[found.group(1)][found.group(2)].append(name)
    spares = {name for kinds in groups.values() for names in kinds.values() for name in names}
    missing = sorted(name for name in used if name not in spares)
    judge(not missing, f"{len(used)} spares named as used, each in the layout {missing[:3]}")
    table(layout, groups)
    numbers = sorted(int(group) for group in groups if group.isdigit())
    listed = sorted({name for chain in chains.values() for name in chain if SPARE_NAME.match(name)} - spares)
    judge(numbers == list(range(len(numbers))) and not listed,
          f"clusters numbered 0 to {len(numbers) - 1} without a gap, every spare flop of the chain file in the layout "
          f"{sorted(set(range(max(numbers, default=-1) + 1)) - set(numbers))[:3]} {listed[:2]}")
    full, faults = check_groups(layout, groups)
    judge(bool(full) and "ring" in groups and not faults,
          f"{len(full)} full clusters and the ring clock's group, each with its whole mix {faults[:3]}")

    check_area(layout, spares)
    check_reach(layout, groups, full)
    check_keepouts(layout, spares, raw["regions"], raw["blockages"])
    tied, misses = check_connections(layout, groups, chains, used, options.ties)
    flops = sum(len(kinds.get("flop", [])) for kinds in groups.values())
    judge(not misses, f"{tied} spare inputs tied, every spare output open, {flops} spare flops each on the tree of "
          f"its clock, on scan_en and in its place on a chain ({len(misses)} misses) {misses[:4]}")
    check_revision_ties(layout, options.revision)

    if failures:
        print(f"check_spares: FAILED {len(failures)} checks")
        sys.exit(1)
    print("check_spares: all checks passed")


if __name__ == "__main__":
    main()
