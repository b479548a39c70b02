#!/usr/bin/env python3
"""Cell models for a gate-level simulation of a netlist."""

import argparse
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent

# The kit ships RVT models alone; the other thresholds share their logic
KIT_FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE"]
KIT_SUFFIX = "_ASAP7_75t_R"
THRESHOLDS = {"L": "_ASAP7_75t_L", "SL": "_ASAP7_75t_SL"}

MODULE = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.MULTILINE)


def kit_files(kit):
    files = []
    for family in KIT_FAMILIES:
        found = sorted(kit.glob(f"asap7sc7p5t_{family}_RVT_*.v"))
        if not found:
            sys.exit(f"cell_models.py: no {family} models in {kit}")
        files.append(found[0])
    return files


# Rename the kit's RVT modules for one threshold
def threshold_copy(source, suffix, out_dir):
    text = source.read_text()
    text = re.sub(r"(\b[A-Za-z0-9]+)" + KIT_SUFFIX + r"\b", r"\1" + suffix, text)
    target = out_dir / source.name.replace("_RVT_", f"_{suffix.rsplit('_', 1)[1]}VT_")
    target.write_text(text)
    return target


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(MODULE.findall(path.read_text()))
    return names


def used_cells(netlist):
    text = pathlib.Path(netlist).read_text()
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    return {cell for cell, _ in INSTANCE.findall(text) if cell not in keywords}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="the kit's verilog/stdcell folder")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the threshold copies")
    parser.add_argument("--filelist", required=True, type=pathlib.Path, help="list of model files to write")
    parser.add_argument("--netlist", action="append", default=[], help="netlist whose cells must all have a model")
    parser.add_argument("--extra", action="append", default=[], type=pathlib.Path, help="more model files")
    args = parser.parse_args()

    # Write the threshold copies beside the build, never into the sources
    args.out.mkdir(parents=True, exist_ok=True)
    files = kit_files(args.kit)
    for suffix in THRESHOLDS.values():
        files += [threshold_copy(source, suffix, args.out) for source in kit_files(args.kit)]
    files += [HERE / "asap7_lvt_sequential.v"] + args.extra
    print(f"cell_models.py: {len(files)} model files, RVT from the kit, LVT and SLVT renamed into {args.out}")

    # Check that every cell of each netlist has a model
    modules = defined_modules(files)
    for netlist in args.netlist:
        missing = sorted(used_cells(netlist) - modules - defined_modules([pathlib.Path(netlist)]))
        if missing:
            print(f"cell_models.py: {netlist} uses cells without a model: {' '.join(missing)}")
            return 1
        print(f"cell_models.py: every cell of {netlist} has a model")

    args.filelist.write_text("".join(f"{path.resolve()}\n" for path in files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
