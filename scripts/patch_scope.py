#!/usr/bin/env python3
# Registers that a patch changes

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

CUT_PORT = "scope_cut"
MAX_RUNS = 20


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            kind = "logic"
            data_pin = None
            if re.search(r"\bmemory\s*\(", body):
                kind = "macro"
            elif re.search(r"\bff\s*\(", body):
                kind = "flop"
                next_state = re.search(r'next_state\s*:\s*"([^"]*)"', body)
                if next_state and re.fullmatch(r"\s*\w+\s*", next_state.group(1)):
                    data_pin = next_state.group(1).strip()
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            elif re.search(r"clock_gating_integrated_cell", body):
                kind = "gate"
            cells[name] = (kind, data_pin)
    return cells


def register_name(instance):
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", instance.lstrip("\\"))


INSTANCE = re.compile(r"^(\s+)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\($")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")


class Netlist:
    def __init__(self, path, top, cells):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.header = None
        self.header_end = None
        self.port_order = []
        self.ports = {}
        self.instances = {}
        module = None
        for number, line in enumerate(self.lines):
            if module is None:
                match = re.match(r"^module\s+([\w$]+)\s*\(", line)
                if match:
                    module = match.group(1)
                    if module == top:
                        self.header = number
                        header = []
                        while True:
                            header.append(self.lines[number])
                            if self.lines[number].rstrip().endswith(");"):
                                break
                            number += 1
                        self.header_end = number
                        text = " ".join(header)
                        text = text[text.index("(") + 1:text.rindex(")")]
                        self.port_order = [name.strip() for name in text.split(",") if name.strip()]
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            if module != top:
                continue
            match = PORT.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                self.ports[name] = (direction, msb, lsb)
                continue
            match = INSTANCE.match(line)
            if match and match.group(2) in cells and cells[match.group(2)][0] != "logic":
                cell = match.group(2)
                instance = match.group(3)
                name = register_name(instance) if cells[cell][0] != "macro" else instance.lstrip("\\")
                if name in self.instances:
                    raise SystemExit("scope: %s holds two instances named %s" % (path, name))
                self.instances[name] = (cell, number)
        if self.header is None:
            raise SystemExit("scope: no module %s in %s" % (top, path))

    def write(self, path, cells, cut):
        lines = list(self.lines)
        for index, name in enumerate(cut):
            cell, number = self.instances[name]
            data_pin = cells[cell][1]
            if data_pin is None:
                raise SystemExit("scope: cannot cut %s, a %s without one data pin" % (name, cell))
            replaced = 0
            line = number + 1
            while not lines[line].strip().startswith(");"):
                pattern = r"^(\s*\.%s\()(.*)(\)\s*,?\s*)$" % re.escape(data_pin)
                if re.match(pattern, lines[line]):
                    lines[line] = re.sub(pattern, lambda match: match.group(1) + "%s[%d]" % (CUT_PORT, index) + match.group(3), lines[line])
                    replaced += 1
                line += 1
            if replaced != 1:
                raise SystemExit("scope: %s has %d connections of pin %s" % (name, replaced, data_pin))

        # Drop the synthesis suffix from register instances
        # Pairing then goes by the RTL name alone, because the suffix names the
        # register's kind, which a patch may change.
        for name, (cell, number) in self.instances.items():
            if cells[cell][0] in ("flop", "latch", "gate"):
                match = INSTANCE.match(lines[number])
                lines[number] = "%s%s \\%s$reg  (" % (match.group(1), cell, name)

        if cut:
            if CUT_PORT in self.ports:
                raise SystemExit("scope: %s already has a port %s" % (self.path, CUT_PORT))
            lines[self.header] = lines[self.header].replace("(", "(%s, " % CUT_PORT, 1)
            lines[self.header_end] += "\n  input [%d:0] %s;" % (len(cut) - 1, CUT_PORT)
        with open(path, "w") as handle:
            handle.write("\n".join(lines))


def read_expected(path):
    groups = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split(None, 2)
            if len(words) < 3 or not words[1].isdigit():
                raise SystemExit("scope: %s:%d is not 'PATTERN COUNT REASON'" % (path, number))
            expression = "".join("[^.\\[\\]]*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", words[0]))
            groups.append({"pattern": words[0], "count": int(words[1]), "reason": words[2], "regex": re.compile(expression + "$")})
    return groups


def group_of(name, groups):
    for group in groups:
        if group["regex"].match(name):
            return group
    return None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--expected", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--compare", required=True)
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.output, exist_ok=True)
    failures = []

    # Read the views, the expected set and both netlists
    print("scope: reading %d Liberty files" % len(args.liberty), flush=True)
    cells = read_liberty(args.liberty)
    groups = read_expected(args.expected)
    print("scope: reading %s and %s" % (args.base, args.patched), flush=True)
    base = Netlist(args.base, args.top, cells)
    patched = Netlist(args.patched, args.top, cells)

    # Compare the ports
    if base.port_order != patched.port_order:
        failures.append("port order differs")
    port_lines = []
    for name in sorted(set(base.ports) | set(patched.ports)):
        if base.ports.get(name) != patched.ports.get(name):
            port_lines.append("port %s: base %s, patched %s" % (name, base.ports.get(name), patched.ports.get(name)))
    failures += port_lines
    print("scope: %d ports, %d differ" % (len(base.ports), len(port_lines)), flush=True)

    # Pair registers and macros by name
    one_sided = []
    for name in sorted(set(base.instances) - set(patched.instances), key=natural):
        one_sided.append("only in base: %s" % name)
    for name in sorted(set(patched.instances) - set(base.instances), key=natural):
        one_sided.append("only in patched: %s" % name)
    failures += one_sided
    paired = sorted(set(base.instances) & set(patched.instances), key=natural)
    print("scope: %d registers, latches, clock gates and macros paired by name, %d in one netlist only"
          % (len(paired), len(one_sided)), flush=True)

    # Hold the expected set against the registers that exist
    registers = [name for name in paired if cells[base.instances[name][0]][0] != "macro"]
    for group in groups:
        group["present"] = [name for name in registers if group["regex"].match(name)]
        if len(group["present"]) != group["count"]:
            failures.append("pattern %s matches %d registers, not %d" % (group["pattern"], len(group["present"]), group["count"]))

    # Compare, then cut each register found to differ, until the rest is equal
    # A cut register's data pin is a fresh input in both netlists, so its next
    # state no longer counts and the next run finds differences elsewhere.
    compare = shlex.split(args.compare)
    for library in args.liberty:
        compare += ["--liberty", library]
    for clock in args.clock:
        compare += ["--clock", clock]
    differing = {}
    points = []
    runs = []
    outcome = None
    if not port_lines and not one_sided:
        for run in range(1, MAX_RUNS + 1):
            cut = sorted(differing, key=natural)
            run_dir = os.path.join(args.output, "run%d" % run)
            os.makedirs(run_dir, exist_ok=True)
            print("scope: run %d with %d registers cut" % (run, len(cut)), flush=True)
            base.write(os.path.join(run_dir, "base.v"), cells, cut)
            patched.write(os.path.join(run_dir, "patched.v"), cells, cut)
            result_path = os.path.join(run_dir, "result.json")
            status = subprocess.call(compare + [
                "--golden", os.path.join(run_dir, "base.v"), "--candidate", os.path.join(run_dir, "patched.v"),
                "--top", args.top, "--threads", str(args.threads), "--work", os.path.join(run_dir, "compare"),
                "--result", result_path])
            if not os.path.exists(result_path):
                outcome = "the comparison of run %d could not run (exit %d)" % (run, status)
                break
            with open(result_path) as handle:
                result = json.load(handle)
            runs.append(result)
            for design, counts in result.get("one_sided", {}).items():
                for kind, count in counts.items():
                    if count:
                        failures.append("run %d: the %s netlist has %s %s in one design only" % (run, design, count, kind))
            if result["outcome"] == "equal":
                outcome = "equal"
                print("scope: run %d: every compare point outside the %d cut registers is equal" % (run, len(cut)), flush=True)
                break
            if result["outcome"] != "different":
                outcome = "run %d is undecided: %s" % (run, result["reason"])
                break
            found = 0
            for difference in result["differences"]:
                name = register_name(re.sub(r"\$reg$", "", difference["instance"]))
                if difference["register_data"] and name in registers and cells[base.instances[name][0]][1]:
                    if name not in differing:
                        differing[name] = run
                        found += 1
                else:
                    points.append(difference["candidate"])
            print("scope: run %d: %d registers differ at their data pin, %d other points differ"
                  % (run, found, len(points)), flush=True)
            if points:
                outcome = "points other than register data pins differ"
                break
            if not found:
                outcome = "run %d found a difference but no new register" % run
                break
        else:
            outcome = "still different after %d runs" % MAX_RUNS
    else:
        outcome = "not compared, because the netlists' ports or registers differ"
    if outcome != "equal":
        failures.append("comparison: %s" % outcome)

    # Hold the differing registers against the expected set
    unexpected = [name for name in sorted(differing, key=natural) if group_of(name, groups) is None]
    missing = []
    if outcome == "equal":
        for group in groups:
            missing += [name for name in group["present"] if name not in differing]
    for name in unexpected:
        failures.append("unexpected difference: %s" % name)
    for name in missing:
        failures.append("expected difference not found: %s" % name)
    for point in points:
        failures.append("difference outside a register's data pin: %s" % point)

    # Write the list and the summary
    seconds = time.time() - start
    lines = ["# Registers whose next state differs, written by scripts/patch_scope.py", ""]
    lines.append("base     %s" % args.base)
    lines.append("patched  %s" % args.patched)
    lines.append("expected %s" % args.expected)
    lines.append("")
    width = max([len(group["pattern"]) for group in groups] + [10])
    lines.append("  %-*s %8s %8s %8s" % (width, "group", "present", "expected", "differ"))
    for group in groups:
        count = len([name for name in differing if group["regex"].match(name)])
        lines.append("  %-*s %8d %8d %8d" % (width, group["pattern"], len(group["present"]), group["count"], count))
    lines.append("  %-*s %8s %8s %8d" % (width, "(other)", "-", "0", len(unexpected)))
    lines.append("  %-*s %8s %8d %8d" % (width, "(total)", "-", sum(group["count"] for group in groups), len(differing)))
    lines.append("")
    for name in sorted(differing, key=natural):
        group = group_of(name, groups)
        if group:
            lines.append("differs    %-30s %-26s run %d" % (name, group["pattern"], differing[name]))
        else:
            lines.append("unexpected %-30s %-26s run %d" % (name, "-", differing[name]))
    for name in missing:
        lines.append("missing    %s" % name)
    for point in points:
        lines.append("point      %s" % point)
    lines.append("")
    for number, result in enumerate(runs, 1):
        lines.append("run %d: %s in %.1f s, %s" % (number, result["outcome"], result["seconds"], result["reason"].split("\n")[0][:160]))
    for failure in failures:
        lines.append("FAIL %s" % failure)
    if failures:
        verdict = "scope: FAIL, %d findings, %d registers differ, %.0f s" % (len(failures), len(differing), seconds)
    else:
        verdict = "scope: PASS, %d registers differ, exactly the expected set, and every other compare point is equal, %.0f s" % (len(differing), seconds)
    lines.append(verdict)
    with open(os.path.join(args.output, "registers.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for failure in failures[:40]:
        print("scope: FAIL %s" % failure)
    print(verdict)
    print("scope: list in %s" % os.path.join(args.output, "registers.txt"))
    if not failures:
        return 0
    undecided = outcome != "equal" and not points and not unexpected and not port_lines and not one_sided
    return 2 if undecided else 1


if __name__ == "__main__":
    sys.exit(main())
