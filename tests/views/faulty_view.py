#!/usr/bin/env python3
# Faulty copies of the hand-off views

import argparse
import re
import sys
from pathlib import Path


def closing(text, start):
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return end + 1
    sys.exit("faulty_view.py: unbalanced braces")


def liberty(args):
    # Shift the setup constraint of one pin, every table entry alike
    text = Path(args.source).read_text()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        sys.exit(f"faulty_view.py: {args.source} has no pin {args.pin}")
    end = closing(text, start)
    raised = 0
    pieces = []
    cursor = start
    for match in re.finditer(r"timing\(\)\s*\{", text[start:end]):
        group_start = start + match.start()
        group_end = closing(text, group_start)
        group = text[group_start:group_end]
        if "timing_type : setup_rising;" in group:
            group = re.sub(r'"([-0-9.,e]+)"', lambda found: '"' + ",".join(
                f"{float(value) + args.add:.2f}" for value in found.group(1).split(",")) + '"', group)
            raised += 1
        pieces.append(text[cursor:group_start] + group)
        cursor = group_end
    if raised == 0:
        sys.exit(f"faulty_view.py: pin {args.pin} has no setup arc")
    Path(args.output).write_text(text[:start] + "".join(pieces) + text[cursor:])
    print(f"faulty_view.py: setup arc of {args.pin} changed by {args.add:+g} ps in {args.output}")


def output(args):
    # Shift the clock-to-output delay of one output pin on one edge, every table entry alike
    text = Path(args.source).read_text()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        sys.exit(f"faulty_view.py: {args.source} has no pin {args.pin}")
    end = closing(text, start)
    shifted = 0
    pieces = []
    cursor = start
    for match in re.finditer(rf"cell_{args.edge}\([^)]*\)\s*\{{", text[start:end]):
        table_start = start + match.start()
        table_end = closing(text, table_start)
        table = re.sub(r'"([-0-9.,e]+)"', lambda found: '"' + ",".join(
            f"{float(value) + args.add:.2f}" for value in found.group(1).split(",")) + '"',
            text[table_start:table_end])
        pieces.append(text[cursor:table_start] + table)
        cursor = table_end
        shifted += 1
    if shifted == 0:
        sys.exit(f"faulty_view.py: pin {args.pin} has no cell_{args.edge} table")
    Path(args.output).write_text(text[:start] + "".join(pieces) + text[cursor:])
    print(f"faulty_view.py: {shifted} cell_{args.edge} table(s) of {args.pin} changed by {args.add:+g} ps "
          f"in {args.output}")


def sdc(args):
    # Give one clock another period
    text = Path(args.source).read_text()
    pattern = rf"(create_clock -name {re.escape(args.clock)} -period )[\d.]+"
    if not re.search(pattern, text):
        sys.exit(f"faulty_view.py: {args.source} creates no clock {args.clock}")
    Path(args.output).write_text(re.sub(pattern, rf"\g<1>{args.period}", text))
    print(f"faulty_view.py: clock {args.clock} has the period {args.period} in {args.output}")


def lef(args):
    # Move every shape of one pin
    text = Path(args.source).read_text()
    match = re.search(rf"^(\s*PIN\s+{re.escape(args.pin)}\s*\n)(.*?)(^\s*END\s+{re.escape(args.pin)}\s*$)",
                      text, re.M | re.S)
    if not match:
        sys.exit(f"faulty_view.py: {args.source} has no pin {args.pin}")

    def shift(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(2).split())
        return f"{rect.group(1)}{x1 + args.dx:.3f} {y1 + args.dy:.3f} {x2 + args.dx:.3f} {y2 + args.dy:.3f}"

    body = re.sub(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)", shift, match.group(2))
    Path(args.output).write_text(text[:match.start(2)] + body + text[match.end(2):])
    print(f"faulty_view.py: pin {args.pin} moved by ({args.dx:g}, {args.dy:g}) um in {args.output}")


def gds(args):
    # Move one label
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.source)
    moved = 0
    for cell in layout.top_cells():
        for layer in layout.layer_indexes():
            for shape in cell.shapes(layer).each(db.Shapes.STexts):
                if shape.text_string == args.label:
                    shape.text = shape.text.moved(round(args.dx / layout.dbu), round(args.dy / layout.dbu))
                    moved += 1
    if moved == 0:
        sys.exit(f"faulty_view.py: {args.source} has no label {args.label}")
    layout.write(args.output)
    print(f"faulty_view.py: {moved} label(s) {args.label} moved by ({args.dx:g}, {args.dy:g}) um in {args.output}")


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)
    part = kinds.add_parser("liberty")
    part.add_argument("--pin", required=True)
    part.add_argument("--add", type=float, required=True, help="ps")
    part.set_defaults(run=liberty)
    part = kinds.add_parser("output")
    part.add_argument("--pin", required=True)
    part.add_argument("--edge", choices=["rise", "fall"], required=True)
    part.add_argument("--add", type=float, required=True, help="ps")
    part.set_defaults(run=output)
    part = kinds.add_parser("sdc")
    part.add_argument("--clock", required=True)
    part.add_argument("--period", required=True)
    part.set_defaults(run=sdc)
    part = kinds.add_parser("lef")
    part.add_argument("--pin", required=True)
    part.add_argument("--dx", type=float, default=0.0)
    part.add_argument("--dy", type=float, default=0.0)
    part.set_defaults(run=lef)
    part = kinds.add_parser("gds")
    part.add_argument("--label", required=True)
    part.add_argument("--dx", type=float, default=0.0)
    part.add_argument("--dy", type=float, default=0.0)
    part.set_defaults(run=gds)
    for part in kinds.choices.values():
        part.add_argument("source")
        part.add_argument("output")
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
