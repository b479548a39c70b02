# Floorplan and scan targets of the placed design

import os
import re
import sys

import odb

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
CHANNEL = 6.0
CHANNEL_TOLERANCE = 0.5
# Macros stand up to one M4 track from the core edge, so that their pins lie on tracks
FLUSH_TOLERANCE = 0.048
CHAINS = 16
SIGNAL_LAYERS = ("M1", "M7")
SUPPLY_LAYERS = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
VIA_LANDING = 1.0
SUPPLY_PIN_LAYER = "M9"
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
# Macro groups of each design: master, count, core edge and inset from it in um
MACRO_ROWS = {
    "u_clip_queue": ("fakeregfile_64x64", 5, "north", 0.0),
    "u_polygon_buffer": ("fakeregfile_32x46", 7, "north", 0.0),
    "u_vertex_cache": ("fakeregfile_128x64", 5, "south", 0.0),
    "u_reorder": ("fakeregfile_128x64", 4, "south", 0.0),
}
MACRO_ROWS_PAC2 = {
    "u_clip_queue": ("fakeregfile_64x64", 5, "north", 0.0),
    "u_clipper.u_polygon_buffer": ("fakeregfile_32x46", 7, "north", 0.0),
    "u_clipper.gen_second_bank.u_polygon_buffer": ("fakeregfile_32x46", 7, "south", 0.0),
    "u_vertex_cache": ("fakeregfile_128x64", 5, "south", 0.0),
    "u_reorder": ("fakeregfile_128x64", 4, "south", 0.0),
}
# Registers of each port group and the die edge of their pins, which they must lie within. pac2's
# vertex port registers the link in its arrival bank alone.
PORT_REACH = 10.0
PORT_GROUPS = {
    "u_vtx_port.": "west",
    "u_slot_port.": "west",
    "u_attr_pipe.stage1": "west",
    "u_setup_port.": "east",
    "u_attr_pipe.stage2": "east",
    "u_ring_node.": "north",
}
PORT_GROUPS_PAC2 = {
    "u_vtx_port.arrival_": "west",
    "u_vtx_port.vtx_ready": "west",
    "u_slot_port.": "west",
    "u_attr_pipe.stage1": "west",
    "u_setup_port.": "east",
    "u_attr_pipe.stage2": "east",
    "u_ring_node.": "north",
}
DESIGN = os.environ.get("CHECK_DESIGN", "pac")
if DESIGN == "pac2":
    MACRO_ROWS, PORT_GROUPS = MACRO_ROWS_PAC2, PORT_GROUPS_PAC2
elif DESIGN != "pac":
    sys.exit(f"check_floorplan: CHECK_DESIGN is '{DESIGN}', neither pac nor pac2")
FIRST_STAGE = re.compile(r"(^|\.)stage1(\\?\[[0-9]+\\?\])?(\$.*)?$")

failures = []


def check(condition, message):
    print(f"check_floorplan: {'pass' if condition else 'FAIL'}: {message}")
    if not condition:
        failures.append(message)


def bus(name, high):
    return [f"{name}[{i}]" for i in range(high, -1, -1)]


# Ports of each edge in order: west and east north to south, north and south west to east
EDGES = {
    "west": ["slot_valid", "slot_ready"] + bus("slot_data", 31) + bus("attr_in_data", 319)
    + ["vtx_valid", "vtx_ready"] + bus("vtx_data", 287),
    "east": bus("attr_out_data", 319) + ["setup_valid", "setup_ready"] + bus("setup_data", 223),
    "north": ["clk", "rst_n", "ring_clk", "ring_rst_n", "ring_in_valid"] + bus("ring_in_data", 47)
    + ["ring_out_valid"] + bus("ring_out_data", 47),
    "south": ["scan_en"] + bus("scan_in", 15) + bus("scan_out", 15),
}


def load(definition):
    db = odb.dbDatabase.create()
    for lef in os.environ["CHECK_LEFS"].split():
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), definition)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def flow_settings(path):
    # Settings of a file, with those of a file that it includes from its own folder
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
            found = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
            if found:
                settings.update(flow_settings(os.path.join(os.path.dirname(path), found.group(1))))
    return settings


def layer_index(name):
    return int(name[1:])


def check_outline(block):
    core = block.getCoreArea()
    width = microns(block, core.xMax() - core.xMin())
    height = microns(block, core.yMax() - core.yMin())
    check(width > height and abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
          f"core {width:.3f} x {height:.3f} um is {ASPECT}:1 with its long side west to east ({width / height:.3f})")

    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"cells with scan flops ({cell_area:.1f} um2) and macros ({macro_area:.1f} um2) fill "
          f"{utilization:.2f}% of the core, for {UTILIZATION}%")


def overlap(one, other):
    return (one.xMax() > other.xMin() and one.xMin() < other.xMax()
            and one.yMax() > other.yMin() and one.yMin() < other.yMax())


def macro_pins_face_west(block, inst):
    box = inst.getBBox()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found and abs(x - box.xMin()) > block.getDbUnitsPerMicron() * 0.1:
            return False
    return True


def width_of(box):
    return box.xMax() - box.xMin()


def check_macros(block):
    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    rows = [row.getBBox() for row in block.getRows()]

    for group, (master, count, edge, inset) in MACRO_ROWS.items():
        members = [inst for inst in macros if inst.getMaster().getName() == master and group in inst.getName()]
        gaps = {inst.getName(): microns(block, core.yMax() - inst.getBBox().yMax() if edge == "north"
                                        else inst.getBBox().yMin() - core.yMin()) - inset for inst in members}
        apart = [name for name, gap in gaps.items() if not -1e-6 <= gap <= FLUSH_TOLERANCE + 1e-6]
        place = f"{inset:.3f} um in from" if inset else "flush with"
        check(len(members) == count and not apart,
              f"{group}: {len(members)} of {count} {master} in a row {place} the {edge} core edge {apart[:2]}")
    check(len(macros) == sum(count for _, count, _, _ in MACRO_ROWS.values()), f"{len(macros)} macros, all in groups")

    illegal = []
    turned = []
    open_channels = []
    rows_in_channels = []
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        inside = (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                  and core.yMin() <= box.yMin() and box.yMax() <= core.yMax())
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        alone = not any(other is not inst and overlap(box, other.getBBox()) for other in macros)
        if not (inside and on_grid and fixed and alone):
            illegal.append(name)
        if inst.getOrient() not in ("R0", "MX") or not macro_pins_face_west(block, inst):
            turned.append(f"{name} {inst.getOrient()}")

        # The channel in front of the pins is blocked for cells and has no rows
        channel = [blockage for blockage in blockages
                   if blockage.xMax() == box.xMin() and blockage.yMin() <= box.yMin() and blockage.yMax() >= box.yMax()]
        width = microns(block, width_of(channel[0])) if channel else 0.0
        if abs(width - CHANNEL) > CHANNEL_TOLERANCE:
            open_channels.append(f"{name} {width:.3f} um")
        elif any(overlap(row, channel[0]) for row in rows):
            rows_in_channels.append(name)
    check(not illegal, f"every macro lies fixed inside the core, on the grid, over no other macro {illegal[:2]}")
    check(not turned, f"every macro has its pins facing west {turned[:2]}")
    check(not open_channels, f"every macro has a hard blockage of about {CHANNEL} um before its pins {open_channels[:2]}")
    check(not rows_in_channels, f"no channel has rows {rows_in_channels[:2]}")


def check_cells_clear(block):
    if os.environ.get("CHECK_LEGALIZED", "1") != "1":
        print("check_floorplan: not judged: cells in channels and macros, on a global placement")
        return
    keepouts = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    keepouts += [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if any(overlap(box, keepout) for keepout in keepouts):
            intruders.append(inst.getName())
    check(not intruders, f"no cell lies in a channel or macro ({len(intruders)} do, such as {intruders[:3]})")


def check_pins(block):
    die = block.getDieArea()
    for edge, names in EDGES.items():
        positions = []
        wrong = []
        for name in names:
            bterm = block.findBTerm(name)
            if bterm is None or not bterm.getBPins():
                wrong.append(f"{name} missing")
                continue
            box = bterm.getBPins()[0].getBoxes()[0]
            layer = box.getTechLayer().getName()
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            on_edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                       "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}[edge]
            if not on_edge or layer not in EDGE_LAYERS[edge]:
                wrong.append(f"{name} on {layer}")
            positions.append(-y if edge in ("west", "east") else x)
        check(not wrong, f"{len(names)} pins on the {edge} edge on {sorted(EDGE_LAYERS[edge])} ({wrong[:3]})")
        check(positions == sorted(positions), f"the {edge} edge's pins stand in the plan's order")
    placed = sum(len(names) for names in EDGES.values())
    check(placed == len(block.getBTerms()) - 2, f"the plan places {placed} signal pins of {len(block.getBTerms()) - 2} ports")


def check_port_registers(block):
    die = block.getDieArea()
    for prefix, edge in PORT_GROUPS.items():
        reach = []
        for inst in block.getInsts():
            if inst.getName().startswith(prefix) and inst.getMaster().isSequential():
                box = inst.getBBox()
                reach.append({"west": box.xMax() - die.xMin(), "east": die.xMax() - box.xMin(),
                              "north": die.yMax() - box.yMin(), "south": box.yMax() - die.yMin()}[edge])
        farthest = microns(block, max(reach)) if reach else float("inf")
        check(bool(reach) and farthest <= PORT_REACH,
              f"{len(reach)} registers of {prefix}* lie within {farthest:.2f} um of the {edge} edge, limit {PORT_REACH:.0f} um")


def check_supply(block):
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        layers = set()
        pin_layers = set()
        if net is not None:
            for wire in net.getSWires():
                for box in wire.getWires():
                    length = max(box.xMax() - box.xMin(), box.yMax() - box.yMin())
                    if not box.isVia() and microns(block, length) > VIA_LANDING:
                        layers.add(box.getTechLayer().getName())
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    pin_layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
        check(net is not None and layers and layers <= SUPPLY_LAYERS,
              f"{name} straps lie on {sorted(layers)}, within {sorted(SUPPLY_LAYERS)}")
        check(pin_layers == {SUPPLY_PIN_LAYER}, f"{name} has block pins on {sorted(pin_layers)}")
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not loose, f"every supply pin is connected ({len(loose)} are not, such as {loose[:3]})")


def check_signal_layers(block, settings):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    check(bool(low) and bool(high) and layer_index(SIGNAL_LAYERS[0]) <= layer_index(low)
          and layer_index(high) == layer_index(SIGNAL_LAYERS[1]),
          f"signal routing runs from {low} to {high}, within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > layer_index(SIGNAL_LAYERS[1]):
                above.add(net.getName())
    check(not above, f"no signal wire lies above {SIGNAL_LAYERS[1]} ({sorted(above)[:3]})")


def driver_through_buffers(net):
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            return drivers[0]
        net = inst.findITerm("A").getNet()
    return None


def clock_domain(inst, cache):
    net = inst.findITerm("CLK").getNet()
    while True:
        if net.getName() in cache:
            return cache[net.getName()]
        source = driver_through_buffers(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            cache[net.getName()] = source.getName()
            return source.getName()
        gate = source.getInst()
        if not gate.getMaster().getName().startswith("ICG"):
            return None
        net = gate.findITerm("CLK").getNet()


def gated_by_scan_enable(inst, pin):
    # An AND whose other input comes from scan_en through buffers
    if not inst.getMaster().getName().startswith("AND2") or pin not in ("A", "B"):
        return False
    other = inst.findITerm("B" if pin == "A" else "A").getNet()
    source = driver_through_buffers(other)
    return isinstance(source, odb.dbBTerm) and source.getName() == "scan_en"


def scan_successor(net):
    # Follow a scan net through buffers, inverters and the scan_en gate to the next scan input,
    # lockup latch or scan output. Repair may put a pair of inverters where the stitch left a
    # plain net, so each find carries whether an odd number of inverters lies before it, and
    # whether it lies behind the gate.
    found = []
    pending = [(net, False, False)]
    seen = set()
    while pending:
        current, inverted, gated = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm, inverted, gated))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst, inverted, gated))
            elif master.startswith("DLL") and pin == "D" and inst.getName().startswith("scan_lockup"):
                found.append(("lockup", inst, inverted, gated))
            elif master.startswith("BUF") and pin == "A":
                pending.append((inst.findITerm("Y").getNet(), inverted, gated))
            elif master.startswith("INV") and pin == "A":
                pending.append((inst.findITerm("Y").getNet(), not inverted, gated))
            elif gated_by_scan_enable(inst, pin):
                pending.append((inst.findITerm("Y").getNet(), inverted, True))
    return found


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    check(not plain, f"every flop is a scan flop ({len(plain)} are not, such as {plain[:3]})")
    cache = {}
    lengths = []
    on_chain = set()
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        length = 0
        previous_domain = None
        last = None
        problem = ""
        while net is not None:
            successors = scan_successor(net)
            if len(successors) != 1:
                problem = f"{len(successors)} scan successors after {last.getName() if last else 'the input'}"
                break
            kind, item, inverted, gated = successors[0]
            if inverted:
                problem = f"passes an odd number of inverters after {last.getName() if last else 'the input'}"
                break
            if kind == "port" and not gated:
                problem = f"reaches {item.getName()} without the scan_en gate"
                break
            if kind != "port" and gated:
                problem = f"passes a scan_en gate before {item.getName()}"
                break
            if kind == "port":
                if item.getName() != f"scan_out[{index}]":
                    problem = f"ends at {item.getName()}"
                break
            if kind == "lockup":
                net = item.findITerm("Q").getNet()
                previous_domain = "lockup"
                continue
            domain = clock_domain(item, cache)
            if previous_domain not in (None, "lockup", domain):
                problem = f"changes clock at {item.getName()} without a lockup latch"
                break
            previous_domain = domain
            if item.getName() in on_chain:
                problem = f"loops at {item.getName()}"
                break
            on_chain.add(item.getName())
            length += 1
            last = item
            net = item.findITerm("QN").getNet()
        else:
            problem = problem or "breaks off"
        if not problem and last is not None and FIRST_STAGE.search(last.getName()):
            problem = f"ends on the first synchronizer stage {last.getName()}"
        check(not problem and length > 0, f"chain {index} runs from scan_in[{index}] to scan_out[{index}] "
              f"through {length} flops {problem}".rstrip())
        lengths.append(length)
    check(len(on_chain) == len(flops), f"{len(on_chain)} of {len(flops)} scan flops are on a chain")
    check(max(lengths) - min(lengths) <= 1, f"chains of {min(lengths)} to {max(lengths)} flops are balanced within one")


def main():
    settings = flow_settings(os.environ["CHECK_CONFIG"])
    print(f"check_floorplan: floorplan {os.environ['CHECK_FLOORPLAN_DEF']}")
    floorplan = load(os.environ["CHECK_FLOORPLAN_DEF"])
    check_outline(floorplan)
    print(f"check_floorplan: placed design {os.environ['CHECK_DEF']}")
    placed = load(os.environ["CHECK_DEF"])
    check_macros(placed)
    check_cells_clear(placed)
    check_pins(placed)
    check_port_registers(placed)
    check_supply(placed)
    check_signal_layers(placed, settings)
    check_scan(placed)
    if failures:
        print(f"check_floorplan: FAILED {len(failures)} checks")
        sys.exit(1)
    print("check_floorplan: all checks passed")


main()
