#!/usr/bin/env python3
"""Extraction rules of one corner"""

import argparse
import re
import sys

SECTION = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
TABLE = re.compile(r"^DIST\s+count\s+(\d+)\s+width\s+\S+")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*$")


def scale_rules(lines, factor, levels):
    """Scale the coupling and fringe columns of every capacitance table of the given metal levels."""
    output = []
    level = None
    kind = None
    rows_left = 0
    scaled = 0
    for number, line in enumerate(lines, 1):
        if rows_left:
            match = ROW.match(line)
            if not match:
                raise ValueError(f"line {number}: expected a row of four numbers, got '{line.strip()}'")
            rows_left -= 1
            if kind != "RESOVER" and level in levels:
                distance, coupling, fringe, resistance = match.groups()
                line = f"{distance} {float(coupling) * factor:.6g} {float(fringe) * factor:.6g} {resistance}\n"
                scaled += 1
            output.append(line)
            continue
        match = SECTION.match(line)
        if match:
            level, kind = int(match.group(1)), match.group(2)
        match = TABLE.match(line)
        if match:
            if level is None:
                raise ValueError(f"line {number}: a table before any Metal section")
            rows_left = int(match.group(1))
        output.append(line)
    if rows_left:
        raise ValueError("the last table ends early")
    return output, scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--scale", type=float, required=True, help="capacitance factor")
    parser.add_argument("--levels", type=int, nargs="+", default=list(range(1, 8)),
                        help="metal levels to scale, counted from Metal1")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    print(f"rc_rules: reading {arguments.rules}")
    with open(arguments.rules) as handle:
        lines = handle.readlines()
    if not lines or not lines[0].startswith("Extraction Rules"):
        sys.exit(f"rc_rules: {arguments.rules} is no extraction rules file")
    try:
        output, scaled = scale_rules(lines, arguments.scale, set(arguments.levels))
    except ValueError as error:
        sys.exit(f"rc_rules: {arguments.rules}: {error}")
    if not scaled:
        sys.exit("rc_rules: no capacitance row found")

    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    print(f"rc_rules: capacitance x {arguments.scale:g} on {scaled} rows, wrote {arguments.output}")


if __name__ == "__main__":
    main()
