#!/usr/bin/env python3
# Content stamps of the flow's inputs

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Write a stamp for each input whose content differs from its stamp, and leave "
                    "the others untouched, so that make sees a stamp's date change only with content.")
    parser.add_argument("--dir", required=True, help="folder of the stamps")
    parser.add_argument("--dry-run", action="store_true",
                        help="write no stamp, and print the stamps of changed inputs, for make -n")
    parser.add_argument("inputs", nargs="+", help="input files, relative to the project's root")
    args = parser.parse_args()

    changed = []
    for name in args.inputs:
        if os.path.isabs(name) or name.startswith(".."):
            sys.exit(f"stamps.py: {name} is not inside the project")
        try:
            with open(name, "rb") as source:
                digest = hashlib.sha256(source.read()).hexdigest()
        except OSError as error:
            sys.exit(f"stamps.py: cannot read {name}: {error.strerror}")

        # Rewrite a stamp only when the digest differs
        stamp = os.path.join(args.dir, name)
        try:
            with open(stamp) as previous:
                if previous.read().strip() == digest:
                    continue
        except OSError:
            pass
        changed.append(name)
        if args.dry_run:
            print(stamp)
            continue
        os.makedirs(os.path.dirname(stamp), exist_ok=True)
        with open(stamp, "w") as output:
            output.write(digest + "\n")

    # Name the changed inputs on standard error, since make reads standard output
    if changed:
        shown = ", ".join(changed[:8]) + (f" and {len(changed) - 8} more" if len(changed) > 8 else "")
        print(f"stamps.py: new content in {shown}", file=sys.stderr)


if __name__ == "__main__":
    main()
