#!/usr/bin/env python3
# Register file Liberty without power

import argparse
import re
import sys

VALUES = re.compile(r'(\bvalues\s*\()(.*?)(\)\s*;?)', re.S)
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


def zero_values(match):
    return match.group(1) + NUMBER.sub("0", match.group(2)) + match.group(3)


def strip_internal_power(text):
    # Rewrite only the tables inside internal_power groups, so that every timing table stays
    out = []
    position = 0
    groups = 0
    for start in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text):
        if start.start() < position:
            continue
        depth = 0
        end = start.end() - 1
        for index in range(start.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index + 1
                    break
        if depth != 0:
            sys.exit("zero_macro_power: an internal_power group is not closed")
        out.append(text[position:start.start()])
        out.append(VALUES.sub(zero_values, text[start.start():end]))
        position = end
        groups += 1
    out.append(text[position:])
    return "".join(out), groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.liberty) as source:
        text = source.read()
    result, groups = strip_internal_power(text)
    if groups == 0:
        sys.exit(f"zero_macro_power: {options.liberty} has no internal_power group")

    # Leakage goes too, since the specification's share of each macro covers all of its power
    result, leakages = re.subn(r"(\bcell_leakage_power\s*:\s*)[-+0-9.eE]+", r"\g<1>0", result)
    with open(options.output, "w") as out:
        out.write(result)
    print(f"zero_macro_power: {options.output}: {groups} internal_power groups and {leakages} leakage values set to zero")


if __name__ == "__main__":
    main()
