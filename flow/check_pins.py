# Pin order of the hand-off views

import argparse
import re
import sys
from pathlib import Path

EDGES = ("west", "east", "north", "south")
DIRECTIONS = ("input", "output")
ORDER_COLUMNS = ("interface", "edge", "order", "pin", "direction", "layer", "x_um", "y_um")
PIN_LIST_COLUMNS = ("edge", "order", "pin", "direction", "layer", "x_um", "y_um")
# Half of the 1 nm database unit, so that a pin moved by one grid step fails
TOLERANCE = 0.0005
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
LAYER = re.compile(r"M\d+$")
SHOWN = 20


class Unreadable(Exception):
    pass


def along(edge, x, y):
    # Distance from the edge's start: the north end of the side edges, the west end of the others
    return -y if edge in ("west", "east") else x


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def number(text, where):
    if not NUMBER.match(text):
        raise Unreadable(f"{where}: '{text}' is not a number")
    return float(text)


def read_table(path, columns):
    rows = []
    for index, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        where = f"{path} line {index}"
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Unreadable(f"{where}: {len(fields)} columns, not {len(columns)}")
        row = dict(zip(columns, fields))
        if row["edge"] not in EDGES:
            raise Unreadable(f"{where}: edge '{row['edge']}' is none of {', '.join(EDGES)}")
        if not row["order"].isdigit() or int(row["order"]) < 1:
            raise Unreadable(f"{where}: order '{row['order']}' is not a position from 1")
        if row["direction"] not in DIRECTIONS:
            raise Unreadable(f"{where}: direction '{row['direction']}' is none of {', '.join(DIRECTIONS)}")
        if not LAYER.match(row["layer"]):
            raise Unreadable(f"{where}: '{row['layer']}' is not a metal layer")
        if not row["pin"] or row.get("interface") == "":
            raise Unreadable(f"{where}: empty pin or interface name")
        row["order"] = int(row["order"])
        row["x"] = number(row.pop("x_um"), where)
        row["y"] = number(row.pop("y_um"), where)
        row["line"] = index
        rows.append(row)
    pins = {}
    for row in rows:
        if row["pin"] in pins:
            raise Unreadable(f"{path} line {row['line']}: {row['pin']} again, after line {pins[row['pin']]['line']}")
        pins[row["pin"]] = row
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return pins


def check_order_file(path, pins):
    # Orders run from 1 on each edge and follow the positions
    problems = []
    for edge in EDGES:
        rows = sorted((row for row in pins.values() if row["edge"] == edge), key=lambda row: row["order"])
        orders = [row["order"] for row in rows]
        if orders != list(range(1, len(rows) + 1)):
            problems.append(f"{path}: the {edge} edge's orders are not 1 to {len(rows)}")
        for before, after in zip(rows, rows[1:]):
            if along(edge, after["x"], after["y"]) <= along(edge, before["x"], before["y"]):
                problems.append(f"{path} line {after['line']}: {after['pin']} does not stand after "
                                f"{before['pin']} on the {edge} edge")
    return problems


def read_lef(path):
    lines = read_lines(path)
    size = None
    pins = {}
    pin = None
    in_obstruction = False
    for index, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        where = f"{path} line {index}"
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if in_obstruction:
            if keyword == "END" and len(words) == 1:
                in_obstruction = False
            elif keyword not in ("LAYER", "RECT"):
                raise Unreadable(f"{where}: '{line.strip()}' in OBS")
        elif pin is not None:
            if keyword == "END" and len(words) == 2 and words[1] == pin["pin"]:
                pin = None
            elif keyword == "END" and len(words) == 1:
                continue
            elif keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                pin["layer"] = words[1]
            elif keyword == "RECT":
                if pin["layer"] is None or len(words) != 6:
                    raise Unreadable(f"{where}: '{line.strip()}' is not a RECT on a layer")
                pin["shapes"].append((pin["layer"], [number(word, where) for word in words[1:5]]))
            elif keyword not in ("PORT", "SHAPE") and not keyword.startswith("ANTENNA"):
                raise Unreadable(f"{where}: '{line.strip()}' in PIN {pin['pin']}")
        elif keyword == "PIN" and len(words) == 2:
            if words[1] in pins:
                raise Unreadable(f"{where}: PIN {words[1]} again")
            pin = {"pin": words[1], "direction": None, "use": "SIGNAL", "layer": None, "shapes": []}
            pins[words[1]] = pin
        elif keyword == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                raise Unreadable(f"{where}: '{line.strip()}' is not SIZE w BY h")
            size = (number(words[1], where), number(words[3], where))
        elif keyword == "ORIGIN" and words[1:3] != ["0", "0"]:
            raise Unreadable(f"{where}: the origin is not at the die's lower left corner")
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO",
                             "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            raise Unreadable(f"{where}: '{line.strip()}' is no LEF statement that this check knows")
    if pin is not None or in_obstruction:
        raise Unreadable(f"{path}: ends inside a PIN or OBS")
    if size is None:
        raise Unreadable(f"{path}: no SIZE")

    # Each signal pin's edge, center and order along its edge from its shapes
    width, height = size
    found = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if len(layers) != 1:
            raise Unreadable(f"{path}: PIN {name} has shapes on {sorted(layers) or 'no layer'}, not one layer")
        left = min(box[0] for _, box in pin["shapes"])
        bottom = min(box[1] for _, box in pin["shapes"])
        right = max(box[2] for _, box in pin["shapes"])
        top = max(box[3] for _, box in pin["shapes"])
        touching = [edge for edge, gap in (("west", left), ("east", width - right),
                                           ("north", height - top), ("south", bottom)) if abs(gap) <= TOLERANCE]
        found[name] = {"pin": name, "edge": "+".join(touching) or "none",
                       "direction": pin["direction"], "layer": layers.pop(),
                       "x": (left + right) / 2, "y": (bottom + top) / 2}
    for edge in EDGES:
        rows = sorted((row for row in found.values() if row["edge"] == edge),
                      key=lambda row: (along(edge, row["x"], row["y"]), row["pin"]))
        for order, row in enumerate(rows, 1):
            row["order"] = order
    return found


def compare(expected, found):
    changes = {name: [] for name in list(expected) + list(found)}
    for name, want in expected.items():
        have = found.get(name)
        if have is None:
            changes[name].append("missing")
            continue
        changes[name] += [f"{key} {have[key]} for {want[key]}" for key in ("edge", "direction", "layer")
                          if have[key] != want[key]]
        if abs(have["x"] - want["x"]) > TOLERANCE or abs(have["y"] - want["y"]) > TOLERANCE:
            changes[name].append(f"at ({have['x']:.4f}, {have['y']:.4f}) for ({want['x']:.3f}, {want['y']:.3f}) um")
    for name in found:
        if name not in expected:
            changes[name].append("not in the pin order file")

    # Compare each edge's sequence over the pins that both put on it, so that one pin missing
    # from an edge does not renumber all the pins after it
    for edge in EDGES:
        shared = [row for row in found.values()
                  if row["edge"] == edge and row["pin"] in expected and expected[row["pin"]]["edge"] == edge]
        view = sorted(shared, key=lambda row: row["order"])
        wanted = sorted((expected[row["pin"]] for row in shared), key=lambda row: row["order"])
        for have, want in zip(view, wanted):
            if have["pin"] != want["pin"]:
                changes[have["pin"]].append(f"order {have['order']} on the {edge} edge, where the file has "
                                            f"{want['pin']} (order {want['order']})")

    rank = {name: (EDGES.index(row["edge"]), row["order"]) for name, row in expected.items()}
    return [f"{name}: {', '.join(changed)}" for name, changed in
            sorted(changes.items(), key=lambda item: rank.get(item[0], (len(EDGES), 0))) if changed]


def differ(count):
    return "1 pin differs" if count == 1 else f"{count} pins differ"


def report(label, differences, count):
    if not differences:
        print(f"check_pins.py: {label}: {count} pins agree")
        return
    print(f"check_pins.py: {label}: {differ(len(differences))}")
    for line in differences[:SHOWN]:
        print(f"  {line}")
    if len(differences) > SHOWN:
        print(f"  and {len(differences) - SHOWN} more")


def main():
    parser = argparse.ArgumentParser(description="Compare a built pin list and abstract with the pin order file")
    parser.add_argument("--order", default=str(Path(__file__).with_name("pac_pin_order.tsv")),
                        help="pin order file, the source of the pin placement")
    parser.add_argument("--pins", required=True, help="pin list written with the views")
    parser.add_argument("--lef", required=True, help="abstract written with the views")
    arguments = parser.parse_args()

    try:
        expected = read_table(arguments.order, ORDER_COLUMNS)
        print(f"check_pins.py: {arguments.order}: {len(expected)} pins, positions compared within "
              f"{TOLERANCE * 1000:.1f} nm")
        problems = check_order_file(arguments.order, expected)
        if problems:
            for line in problems[:SHOWN]:
                print(f"  {line}")
            print("check_pins.py: FAILED: the pin order file is not in order")
            return 1
        pin_list = read_table(arguments.pins, PIN_LIST_COLUMNS)
        abstract = read_lef(arguments.lef)
    except Unreadable as error:
        print(f"check_pins.py: FAILED: {error}")
        return 2

    pin_list_differences = compare(expected, pin_list)
    report(arguments.pins, pin_list_differences, len(expected))
    abstract_differences = compare(expected, abstract)
    report(arguments.lef, abstract_differences, len(expected))
    if pin_list_differences or abstract_differences:
        print(f"check_pins.py: FAILED: {differ(len(pin_list_differences))} in the pin list, "
              f"{len(abstract_differences)} in the abstract")
        return 1
    print(f"check_pins.py: {len(expected)} pins agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
