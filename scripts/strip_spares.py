#!/usr/bin/env python3
"""Copy a flat netlist without its spare cells.

The scan set-up counts every scan flop against the chain report, so the
spare flops, which are in no chain by design, are taken out of a copy
before it; any other flop left out of a chain is still counted.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    kept = []
    removed = {}
    skipping = False
    with open(arguments.netlist) as handle:
        for line in handle:
            if not skipping:
                match = INSTANCE.match(line)
                if match and match.group(2).startswith(arguments.prefix):
                    removed[match.group(1)] = removed.get(match.group(1), 0) + 1
                    skipping = True
            if skipping:
                if line.rstrip().endswith(");"):
                    skipping = False
                continue
            kept.append(line)
    if skipping:
        sys.exit(f"strip_spares: {arguments.netlist} ends inside a spare instance")
    if not removed:
        sys.exit(f"strip_spares: no instance of {arguments.netlist} starts with {arguments.prefix}")
    with open(arguments.output, "w") as handle:
        handle.writelines(kept)
    summary = ", ".join(f"{count} {cell}" for cell, count in sorted(removed.items()))
    print(f"strip_spares: {sum(removed.values())} spare cells left out of {arguments.output} ({summary})")


if __name__ == "__main__":
    main()
