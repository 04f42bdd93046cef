#!/usr/bin/env python3
"""Write the design description of a speed grade from design.json.

The grade's description differs only in the period and target of clk, so
that sources, bench runs and macros cannot drift apart between grades.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.design} has {len(clocks)} entries for clk, not one")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    design["_generated"] = (f"by scripts/grade_design.py from {args.design} (make grade-design): "
                            f"clk at {args.period_ns:g} ns")
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: {args.output}, clk {args.period_ns:g} ns, {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
