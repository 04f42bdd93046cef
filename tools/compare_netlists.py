#!/usr/bin/env python3
# Register-by-register comparison of two netlists

import argparse
import json
import os
import shutil
import subprocess
import sys
import time


def point_parts(name):
    if ":" in name:
        instance, pin = name.rsplit(":", 1)
        return instance, pin
    return name, ""


def one_sided(report):
    counts = {}
    for design in report.get("designs", []):
        role = design.get("role", "?")
        counts[role] = {
            "free_variables": design.get("free_variables", {}).get("one_sided"),
            "compare_points": design.get("compare_points", {}).get("one_sided"),
        }
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", default="eqcheck")
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600)
    parser.add_argument("--work", required=True)
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    # Run in the real folder, with the inputs one level below it
    work = os.path.realpath(args.work)
    os.makedirs(work, exist_ok=True)
    for name in ("in", "job.yaml", "report.json", "eqcheck.log", "run.log"):
        path = os.path.join(work, name)
        if os.path.isdir(path):
            shutil.rmtree(path)
        elif os.path.exists(path):
            os.remove(path)
    os.makedirs(os.path.join(work, "in"))
    shutil.copyfile(args.golden, os.path.join(work, "in", "golden.v"))
    shutil.copyfile(args.candidate, os.path.join(work, "in", "candidate.v"))

    # Job
    # Registers are paired by name and every pin of each pair is compared,
    # with register outputs, macro outputs and inputs free. No reset or
    # constant is named, so nothing narrows the claim. Two clocks need
    # control_rule off, as in the equivalence job, so glitches and crossings
    # are left to the sign-off crossing check.
    libraries = ", ".join("'%s'" % os.path.realpath(library) for library in args.liberty)
    clocks = ", ".join("'%s'" % clock for clock in args.clock)
    lines = [
        "input_paths: ['in/golden.v', 'in/candidate.v']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % libraries,
        "registers: paired",
        "clock: [%s]" % clocks,
    ] + (["control_rule: off"] if len(args.clock) > 1 else []) + [
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
        "max_reported_differences: 100000",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # Compare
    print("compare: %s against %s in %s" % (args.candidate, args.golden, work), flush=True)
    start = time.time()
    with open(os.path.join(work, "run.log"), "w") as log:
        try:
            status = subprocess.call([args.tool, "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            log.write("compare: %s could not start: %s\n" % (args.tool, error))
            status = 127
    seconds = time.time() - start

    result = {"exit": status, "seconds": round(seconds, 1), "outcome": "error", "reason": "", "differences": []}
    report_path = os.path.join(work, "report.json")
    if os.path.exists(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
        verdict = report.get("verdict", "")
        comparison = report.get("comparison", {})
        result["reason"] = "%s: %s" % (verdict, report.get("why") or report.get("claim", ""))
        result["compared"] = comparison.get("compare_points_compared")
        result["one_sided"] = one_sided(report)
        result["truncated"] = comparison.get("differences_truncated", False)
        if status == 0 and verdict == "EQUIVALENT":
            result["outcome"] = "equal"
        elif status == 1 and verdict == "NOT-EQUIVALENT":
            result["outcome"] = "different"
            for difference in comparison.get("differences", []):
                instance, pin = point_parts(difference["candidate"])
                result["differences"].append({
                    "golden": difference["golden"],
                    "candidate": difference["candidate"],
                    "instance": instance,
                    "pin": pin,
                    "register_data": pin == "data",
                })
        else:
            result["outcome"] = "undecided"
    else:
        result["reason"] = "no report; the run log ends:\n" + "".join(open(os.path.join(work, "run.log")).readlines()[-20:])

    with open(args.result, "w") as handle:
        json.dump(result, handle, indent=1)
    print("compare: %s after %.1f s (exit %d) %s" % (result["outcome"], seconds, status, result["reason"][:200]), flush=True)
    return {"equal": 0, "different": 1}.get(result["outcome"], 2)


if __name__ == "__main__":
    sys.exit(main())
