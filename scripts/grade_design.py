#!/usr/bin/env python3
"""Write the design description of a speed grade or derivative from design.json.

A grade differs only in the period and target of clk, and a derivative adds
defines for the RTL and the bench and its own case folder, so that sources,
bench runs and macros cannot drift apart between the descriptions.
"""
import argparse
import json
import sys


def name_values(words, option):
    values = {}
    for word in words:
        name, equals, value = word.partition("=")
        if not equals or not name:
            sys.exit(f"grade_design: {option} takes NAME=VALUE, not {word!r}")
        values[name] = value
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--define", action="append", default=[],
                        help="NAME=VALUE for the RTL and the bench")
    parser.add_argument("--bench-define", action="append", default=[],
                        help="NAME=VALUE for the bench alone")
    parser.add_argument("--data", action="append", default=[],
                        help="the bench's data folders, in place of design.json's")
    parser.add_argument("--bench-seconds", type=int,
                        help="the longest bench run, in place of design.json's")
    parser.add_argument("--source", action="append", default=[],
                        help="OLD=NEW for an RTL or bench file replaced by a patched copy")
    parser.add_argument("--extend-run", action="append", default=[],
                        help="OLD=NEW for a bench run whose plusargs are replaced, such as a run given more tests")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.design} has {len(clocks)} entries for clk, not one")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    # Defines and case folder of a derivative
    defines = name_values(args.define, "--define")
    bench_defines = dict(defines, **name_values(args.bench_define, "--bench-define"))
    if defines:
        design["defines"] = defines
    if bench_defines:
        design["bench"]["defines"] = bench_defines
    if args.data:
        design["bench"]["data"] = args.data
    if args.bench_seconds:
        design["bench"]["seconds"] = args.bench_seconds

    # Patched copies of sources, and added bench runs
    sources = name_values(args.source, "--source")
    for key, files in (("files", design["files"]), ("bench files", design["bench"]["files"])):
        for index, name in enumerate(files):
            files[index] = sources.pop(name, name)
    if sources:
        sys.exit(f"grade_design: {', '.join(sources)} not among {args.design}'s sources")
    runs = design["bench"]["plusargs"]
    for word in args.extend_run:
        old, equals, new = word.partition("=+")
        if not equals or old not in runs:
            sys.exit(f"grade_design: --extend-run {word!r} names no run of {args.design}")
        runs[runs.index(old)] = "+" + new

    words = [f"clk at {args.period_ns:g} ns"] + [f"{name}={value}" for name, value in bench_defines.items()]
    words += [f"{old} patched" for old in name_values(args.source, "--source")]
    design["_generated"] = (f"by scripts/grade_design.py from {args.design} (make grade-design): "
                            + ", ".join(words))
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: {args.output}, {', '.join(words)}, {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
