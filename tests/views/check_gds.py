#!/usr/bin/env python3
# GDS against the block's LEF

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


class CheckError(Exception):
    pass


def say(text):
    print(f"check_gds: {text}", flush=True)


def read_text(path, what):
    if not Path(path).is_file():
        raise CheckError(f"missing {what}: {path}")
    return Path(path).read_text()


def layer_map(path):
    # The reader's map of the technology file, 'NAME : LAYER/DATATYPE' entries
    text = read_text(path, "layer map")
    maps = re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text)
    entries = {}
    for found in maps:
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", found):
            entries.setdefault(name, (int(layer), int(datatype)))
    if not entries:
        raise CheckError(f"{path}: no layer map")
    return entries


def lef_macro(path, name):
    text = read_text(path, "block LEF")
    macro = re.search(rf"^MACRO\s+{re.escape(name)}\b(.*?)^END\s+{re.escape(name)}\b", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO {name}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"{path}: MACRO {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if word != ";"]
                if layer is None or len(numbers) != 4:
                    raise CheckError(f"{path}: cannot read a shape of pin {pin}: {line.strip()}")
                shapes.append((layer, db.DBox(*numbers)))
            elif words[0] in ("POLYGON", "PATH", "VIA"):
                raise CheckError(f"{path}: pin {pin} has a {words[0]}, which this check does not read")
        if not shapes:
            raise CheckError(f"{path}: pin {pin} has no shape")
        pins[pin] = shapes
    if not pins:
        raise CheckError(f"{path}: MACRO {name} has no pins")
    return db.DBox(left, bottom, left + width, bottom + height), pins


def near(first, second, tolerance):
    return all(abs(a - b) <= tolerance for a, b in ((first.left, second.left), (first.bottom, second.bottom),
                                                     (first.right, second.right), (first.top, second.top)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--cell", default="pac")
    parser.add_argument("--tolerance", type=float, default=0.005, help="um")
    args = parser.parse_args()
    tolerance = args.tolerance
    failures = []

    try:
        layers = layer_map(args.layer_map)
        say(f"reading {args.lef}")
        outline, pins = lef_macro(args.lef, args.cell)
        say(f"LEF: {args.cell} is {outline.width():.3f} x {outline.height():.3f} um at "
            f"({outline.left:.3f}, {outline.bottom:.3f}), {len(pins)} pins")
        if not Path(args.gds).is_file():
            raise CheckError(f"missing GDS: {args.gds}")
        say(f"reading {args.gds}")
        layout = db.Layout()
        layout.read(args.gds)
        dbu = layout.dbu

        # Find the one top cell
        tops = [cell.name for cell in layout.top_cells()]
        say(f"top cells: {', '.join(tops)}")
        if tops != [args.cell]:
            raise CheckError(f"expected the one top cell {args.cell}, found {', '.join(tops) or 'none'}")
        top = layout.top_cell()

        def index(name):
            if name not in layers:
                raise CheckError(f"{args.layer_map} maps no layer {name}")
            return layout.find_layer(*layers[name])

        # Compare the outline layers and the cell's extent with SIZE and ORIGIN
        boundaries = 0
        for name in ("DIEAREA", "BOUNDARY"):
            found = index(name)
            if found is None:
                continue
            boxes = [shape.dbbox() for shape in top.shapes(found).each()]
            boundaries += len(boxes)
            for box in boxes:
                say(f"{name} {layers[name][0]}/{layers[name][1]}: {box}")
                if not near(box, outline, tolerance):
                    failures.append(f"{name} shape {box} is not the LEF outline {outline}")
        if boundaries == 0:
            failures.append("no shape on DIEAREA or BOUNDARY gives the outline")
        extent = top.dbbox()
        say(f"extent of {args.cell}: {extent}")
        grown = outline.enlarged(tolerance, tolerance)
        if not (grown.contains(extent.p1) and grown.contains(extent.p2)):
            failures.append(f"the cell's extent {extent} leaves the LEF outline {outline}")

        # Collect the labels and pin shapes of every pin layer
        labels = {}
        shapes = {}
        pin_layers = sorted({layer for shapes_of_pin in pins.values() for layer, _ in shapes_of_pin})
        for layer in pin_layers:
            for purpose in ("LABEL", "PIN"):
                found = index(f"{layer}.{purpose}")
                if found is None:
                    continue
                for shape in top.shapes(found).each():
                    if shape.is_text():
                        position = shape.text_dpos if hasattr(shape, "text_dpos") else \
                            db.DPoint(shape.text.x * dbu, shape.text.y * dbu)
                        labels.setdefault(shape.text_string, []).append((layer, position))
                    elif purpose == "PIN":
                        shapes.setdefault(layer, []).append(shape.dbbox())
        say(f"GDS: {sum(len(found) for found in labels.values())} labels and "
            f"{sum(len(found) for found in shapes.values())} pin shapes on {', '.join(pin_layers)}")

        # Match each LEF pin to its label and its pin shapes
        for pin, pin_shapes in pins.items():
            pin_labels = labels.get(pin, [])
            if not pin_labels:
                failures.append(f"pin {pin} has no label")
            for layer, position in pin_labels:
                if not any(layer == shape_layer and box.enlarged(tolerance, tolerance).contains(position)
                           for shape_layer, box in pin_shapes):
                    failures.append(f"label {pin} on {layer} at ({position.x:.3f}, {position.y:.3f}) is on no "
                                    f"LEF shape of the pin")
            for layer, box in pin_shapes:
                if not any(near(box, other, tolerance) for other in shapes.get(layer, [])):
                    failures.append(f"pin {pin}: LEF shape {box} on {layer} has no pin shape in the GDS")
        for name in sorted(set(labels) - set(pins)):
            failures.append(f"label {name} names no LEF pin")
        say(f"compared {len(pins)} pins")
    except CheckError as error:
        print()
        say(f"error: {error}")
        print("FAIL check_gds: the check could not run")
        return 1
    except Exception as error:
        print()
        say(f"stopped on {type(error).__name__}: {error}")
        print("FAIL check_gds: the check could not run")
        return 1

    print()
    for failure in failures[:40]:
        say(failure)
    if len(failures) > 40:
        say(f"and {len(failures) - 40} more")
    if failures:
        print(f"FAIL check_gds: {len(failures)} finding(s), tolerance {tolerance:g} um")
        return 1
    print(f"PASS check_gds: top cell {args.cell}, outline and {len(pins)} pins agree with the LEF "
          f"within {tolerance:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
