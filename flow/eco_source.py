#!/usr/bin/env python3
"""Copy of the design's sources with an ECO's patches applied, and its own design file."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file of the frozen design")
    parser.add_argument("--out", required=True, help="folder of the copy, inside the project")
    parser.add_argument("--patch", action="append", default=[], help="patch to apply with -p1, in order")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.is_absolute() or ".." in out.parts:
        sys.exit(f"eco_source.py: {out} is not a folder inside the project")
    design = json.loads(pathlib.Path(args.design).read_text())

    # Copy the sources and the testbench afresh
    if out.exists():
        shutil.rmtree(out)
    sources = design["files"] + design["bench"]["files"]
    for name in sources:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)
    print(f"eco_source.py: {len(sources)} sources copied into {out}")

    # Apply the patches, which must apply exactly
    for patch in args.patch:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(out)],
                                    stdin=stream, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"eco_source.py: {patch} does not apply exactly to the copy\n{result.stderr}")

    # Design file of the copy, its sources and testbench named in it
    design["files"] = [str(out / name) for name in design["files"]]
    design["bench"]["files"] = [str(out / name) for name in design["bench"]["files"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source.py: wrote {out / 'design.json'} with {len(args.patch)} patches applied")


if __name__ == "__main__":
    main()
