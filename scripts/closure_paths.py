#!/usr/bin/env python3
"""Paths that set the slack"""

import argparse
import fnmatch
import glob
import os
import re
import sys

from layout_files import read_settings, tcl_list

MODES = ("func", "shift")
PORT_GROUPS = ("edge_*", "img_*", "pix_*", "ring_*", "scan_*")
# The scan ports are also read in the shift mode
PORT_MODES = {"scan_*": ("func", "shift")}
WORST_COUNT = 5
# Row kinds that the timing report holds and that these tables do not need
OTHER_ROWS = {"call", "cell", "cell_arc", "clock", "diode", "loaded", "macro_pin", "nearest", "port",
              "reference", "register", "width"}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
DELAY = re.compile(rf"^(set_input_delay|set_output_delay) ({NUMBER}) -clock \[get_clocks \{{([^}}]+)\}}\] "
                   rf"(-min|-max) -add_delay(?: -reference_pin \[get_pins \{{[^}}]+\}}\])? \[get_ports \{{([^}}]+)\}}\]$")
LIMIT_ROW = re.compile(rf"^(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) \((MET|VIOLATED)\)$")
REPORT_SLACK = re.compile(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$")
LOOP_FIGURE = re.compile(rf"^(worst_setup_ns|loop_[a-z_]+_ns|path_[a-z_]+_ns) ({NUMBER})$")

# Classes, tried in this order on each path:
#   crossing bound   starts at a port that a set_max_delay starts from (the
#                    asynchronous resets), or joins registers of two clocks
#   port             starts or ends at a port
#   SRAM read        starts at an SRAM data output (A_DOUT)
#   loop             starts and ends on registers of one LOOP_PATTERNS entry,
#                    at a data pin other than the scan input (SCD), which
#                    only the chain's hop reaches
#   clock gate       ends at a clock gate's enable (GATE)
#   other register path
LOOP_NAMES = {"insertion_window": "insertion-window loop", "winding_counter": "winding-counter loop"}


class ReportError(Exception):
    pass


def fail(message):
    print(f"closure_paths: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"closure_paths: {message}", file=sys.stderr)


def need_file(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise ReportError(f"no {path}")
    if os.path.getsize(path) == 0:
        raise ReportError(f"{path} is empty")
    return path


def is_port(name):
    return "/" not in name


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


class Corner:
    def __init__(self, folder):
        self.folder = folder
        self.slacks = {"max": [], "min": []}
        self.worst = {}
        self.clock_of = {}
        self.read_table(need_file(folder, "sta.tsv"))
        self.read_reports()

    def read_table(self, path):
        with open(path) as handle:
            text = handle.read()
        if not text.endswith("\n"):
            raise ReportError(f"{path} ends in the middle of a line")
        lines = text.split("\n")[:-1]
        ended = False
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if ended:
                raise ReportError(f"{where}: a row after the end row")
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in self.slacks or fields[3] not in ("0", "1"):
                    raise ReportError(f"{where}: unparsed slack row '{line[:120]}'")
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise ReportError(f"{where}: slack '{fields[4]}' is no number")
                self.slacks[fields[1]].append((slack, fields[2], fields[5], fields[6]))
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in self.slacks:
                    raise ReportError(f"{where}: unparsed worst row '{line[:120]}'")
                self.worst[fields[1]] = float(fields[2])
            elif kind == "sink":
                if len(fields) != 4:
                    raise ReportError(f"{where}: unparsed sink row '{line[:120]}'")
                self.clock_of[instance_of(fields[2])] = fields[1]
            elif kind == "sdc" or kind in OTHER_ROWS:
                continue
            elif kind == "end":
                ended = True
            else:
                raise ReportError(f"{where}: unknown row '{line[:120]}'")
        if not ended:
            raise ReportError(f"{path} has no end row")
        for kind, rows in self.slacks.items():
            if not rows:
                raise ReportError(f"{path} has no {kind} slack row")
            if kind not in self.worst:
                raise ReportError(f"{path} has no worst {kind} row")
            lowest = min(row[0] for row in rows)
            if abs(lowest - self.worst[kind]) > 1e-6:
                raise ReportError(f"{path}: worst {kind} row {self.worst[kind]} against {lowest} over its slack rows")
        progress(f"read {path}: {len(self.slacks['max'])} max and {len(self.slacks['min'])} min slack rows, "
                 f"worst {self.worst['max']:.3f} and {self.worst['min']:.3f} ns")

    def read_reports(self):
        for name, kind in (("setup.rpt", "max"), ("hold.rpt", "min")):
            path = need_file(self.folder, name)
            slacks = []
            starts = 0
            with open(path) as handle:
                for line in handle:
                    if line.startswith("Startpoint:"):
                        starts += 1
                    elif "slack (" in line:
                        match = REPORT_SLACK.match(line)
                        if not match:
                            raise ReportError(f"{path}: unparsed slack line '{line.strip()}'")
                        slacks.append(float(match.group(1)))
            if not slacks or len(slacks) != starts:
                raise ReportError(f"{path}: {starts} paths but {len(slacks)} slack lines")
            if abs(min(slacks) - self.worst[kind]) > 5e-4:
                raise ReportError(f"{path}: worst path {min(slacks)} ns against {self.worst[kind]} ns in sta.tsv")
        self.limits = {}
        for name in ("max_slew", "max_capacitance", "max_fanout"):
            path = need_file(self.folder, f"{name}.rpt")
            rows = []
            with open(path) as handle:
                lines = [line.rstrip("\n") for line in handle]
            body = [line for line in lines[1:] if line.strip() and not line.startswith(("Pin ", "---"))]
            if not lines or lines[0].strip() != name.replace("_", " "):
                raise ReportError(f"{path}: no '{name.replace('_', ' ')}' title")
            for line in body:
                match = LIMIT_ROW.match(line)
                if not match:
                    raise ReportError(f"{path}: unparsed line '{line}'")
                rows.append((float(match.group(4)), match.group(1), match.group(5)))
            if not rows:
                raise ReportError(f"{path} holds no pin")
            self.limits[name] = min(rows)

    def read_budgets(self):
        path = need_file(self.folder, "effective.sdc")
        self.budgets = {}
        self.bound_ports = set()
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.split("\n"):
            line = " ".join(line.split())
            if line.startswith(("set_input_delay", "set_output_delay")):
                match = DELAY.match(line)
                if not match:
                    raise ReportError(f"{path}: unparsed delay '{line[:120]}'")
                command, value, clock, bound, port = match.groups()
                if bound == "-max":
                    direction = "input" if command == "set_input_delay" else "output"
                    self.budgets[(port, direction)] = (float(value), clock)
            elif line.startswith("set_max_delay"):
                start = re.search(r"-from (.*?)(?: -to |$)", line)
                if start:
                    self.bound_ports.update(re.findall(r"get_ports \{([^}]+)\}", start.group(1)))
        if not self.budgets:
            raise ReportError(f"{path} sets no input or output delay")


def loop_patterns(settings_path):
    settings = read_settings(settings_path)
    if "LOOP_PATTERNS" not in settings:
        raise ReportError(f"{settings_path} sets no LOOP_PATTERNS")
    words = tcl_list(settings["LOOP_PATTERNS"])
    patterns = dict(zip(words[0::2], words[1::2]))
    for name in LOOP_NAMES:
        if name not in patterns:
            raise ReportError(f"LOOP_PATTERNS has no {name}")
    return patterns


def read_loop_figures(path):
    if not os.path.isfile(path):
        raise ReportError(f"no loops file {path}")
    figures = {}
    with open(path) as handle:
        text = handle.read()
    if not text.endswith("\n"):
        raise ReportError(f"{path} is empty or ends in the middle of a line")
    for number, line in enumerate(text.split("\n")[:-1], 1):
        match = LOOP_FIGURE.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line '{line[:120]}'")
        if match.group(1) in figures:
            raise ReportError(f"{path}:{number}: {match.group(1)} given twice")
        figures[match.group(1)] = float(match.group(2))
    for name in LOOP_NAMES:
        if f"loop_{name}_ns" not in figures:
            raise ReportError(f"{path} has no loop_{name}_ns")
    progress(f"read {path}: " + ", ".join(f"{name} {figures[f'loop_{name}_ns']:.3f} ns" for name in LOOP_NAMES))
    return figures


def register_group(pin):
    name = instance_of(pin) if not is_port(pin) else pin
    name = name.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def loop_endpoints(rows, pattern):
    return [row for row in rows
            if row[1] == "setup" and not row[2].endswith("/SCD") and not is_port(row[2])
            and fnmatch.fnmatchcase(instance_of(row[2]), pattern)]


def counted(names):
    found = {}
    for name in names:
        found[name] = found.get(name, 0) + 1
    return ", ".join(f"{name} ({count})" for name, count in sorted(found.items(), key=lambda item: (-item[1], item[0])))


def classify(corner, patterns, end, start):
    start_clock = corner.clock_of.get(instance_of(start))
    end_clock = corner.clock_of.get(instance_of(end))
    if start in corner.bound_ports or (start_clock and end_clock and start_clock != end_clock):
        return "crossing bound"
    if is_port(start) or is_port(end):
        return "port"
    if re.search(r"/A_DOUT\[\d+\]$", start):
        return "SRAM read"
    for name, pattern in patterns.items():
        if end.endswith("/SCD"):
            break
        if fnmatch.fnmatchcase(instance_of(start), pattern) and fnmatch.fnmatchcase(instance_of(end), pattern):
            return LOOP_NAMES[name]
    if end.endswith("/GATE"):
        return "clock gate"
    return "other register path"


def worst_per_endpoint(rows):
    worst = {}
    for row in rows:
        if row[2] not in worst or row[0] < worst[row[2]][0]:
            worst[row[2]] = row
    return sorted(worst.values())


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    print("\n".join(lines) + "\n")


def literal(name):
    return f"``{name}``"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="sign-off timing folder, with one folder per mode and corner")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--loops", required=True,
                        help="loops.txt that make loops wrote for the same routed layout")
    arguments = parser.parse_args()

    # Find the slow and fast corner of each mode
    if not os.path.isdir(arguments.timing):
        fail(f"no timing folder {arguments.timing}")
    try:
        patterns = loop_patterns(arguments.settings)
        loop_figures = read_loop_figures(arguments.loops)
        corners = {}
        for mode in MODES:
            for speed in ("slow", "fast"):
                found = glob.glob(os.path.join(arguments.timing, mode, f"{speed}_*"))
                if len(found) != 1:
                    raise ReportError(f"{len(found)} {speed} corner folders in {os.path.join(arguments.timing, mode)}")
                corners[(mode, speed)] = Corner(found[0])
            corners[(mode, "slow")].read_budgets()
    except (ReportError, OSError, ValueError, RuntimeError) as error:
        fail(str(error))

    # Summarize every mode and corner
    rows = []
    for (mode, speed), corner in sorted(corners.items()):
        rows.append([mode, os.path.basename(corner.folder), f"{corner.worst['max']:.3f}", f"{corner.worst['min']:.3f}"])
    table("Worst slack of each mode and corner", ["Mode", "Corner", "Setup (ns)", "Hold (ns)"], rows)

    # Rank the setup paths of the functional mode at the slow corner
    func = corners[("func", "slow")]
    ranked = worst_per_endpoint(func.slacks["max"])
    rows = []
    for slack, check, end, start in ranked[:WORST_COUNT]:
        rows.append([f"{slack:.3f}", classify(func, patterns, end, start), check, literal(start), literal(end)])
    table(f"Worst {WORST_COUNT} setup paths, func, slow corner, one per endpoint",
          ["Slack (ns)", "Class", "Check", "Start point", "End point"], rows)

    # Take the worst path of each class
    # An endpoint can hold one path of each path group, for example a
    # crossing bound beside a path of its own clock, so every row is classed.
    classes = {}
    endpoints = {}
    for slack, check, end, start in sorted(func.slacks["max"]):
        name = classify(func, patterns, end, start)
        endpoints.setdefault(name, set()).add(end)
        if name not in classes:
            classes[name] = (slack, check, end, start)

    # Count the data endpoints of each loop's registers
    loop_rows = {}
    for name, pattern in patterns.items():
        loop_rows[name] = loop_endpoints(func.slacks["max"], pattern)
        if not loop_rows[name]:
            fail(f"no setup path into the data pins of {pattern} ({name}) in {func.folder}/sta.tsv")
    rows = []
    for name in ("SRAM read", *LOOP_NAMES.values(), "port", "crossing bound", "clock gate", "other register path"):
        count = str(len(endpoints.get(name, ())))
        for loop, label in LOOP_NAMES.items():
            if name == label:
                count += f" of {len({row[2] for row in loop_rows[loop]})}"
        if name in classes:
            slack, check, end, start = classes[name]
            rows.append([name, count, f"{slack:.3f}", check, literal(start), literal(end)])
        else:
            rows.append([name, count, "none", "", "", ""])
    table("Worst setup path of each class, func, slow corner",
          ["Class", "Endpoints", "Slack (ns)", "Check", "Start point", "End point"], rows)
    progress(f"classed {len(func.slacks['max'])} setup paths to {len(ranked)} endpoints of func at the slow corner")

    # Take the worst paths into each loop's registers, beside the loop's own
    # figure from make loops
    # A loop path shows in the report only where it is the worst into its
    # endpoint. Every loop path ends at one of these endpoints, so the worst
    # slack into them bounds it from below.
    print("Sign-off's timing report keeps the worst path into each endpoint. A loop class counts the data\n"
          "endpoints of the loop's registers (the scan input aside) whose worst path starts at one of the\n"
          "loop's own registers. Where it counts none, a path from outside the loop is the worst into every\n"
          "one of them, and each loop path keeps at least the slack given below. The loop to loop figure is\n"
          f"that of ``make loops`` on the routed layout, read from ``{arguments.loops}``.\n")
    rows = []
    for name, label in LOOP_NAMES.items():
        found = worst_per_endpoint(loop_rows[name])
        slack, check, end, start = found[0]
        classes_in = counted(classify(func, patterns, row[2], row[3]) for row in found)
        starts = counted(literal(register_group(row[3])) for row in found)
        rows.append([label, str(len(found)), classes_in, starts, f"{slack:.3f}",
                     literal(start), literal(end), f"{loop_figures[f'loop_{name}_ns']:.3f}"])
    table("Worst setup path into the data pins of each loop's registers, func, slow corner",
          ["Loop", "Data endpoints", "Class of their worst paths", "Start of their worst paths",
           "Slack (ns)", "Start point", "End point", "Loop to loop, make loops (ns)"], rows)

    # Take the worst setup path into each listed group of endpoints: every
    # SRAM's read, and the paths that the 133 MHz grade's review listed
    settings = read_settings(arguments.settings)
    words = tcl_list(settings.get("RECORD_ENDPOINTS", ""))
    if not words or len(words) % 2:
        fail(f"{arguments.settings} sets no list of RECORD_ENDPOINTS pairs")
    rows = []
    for name, pattern in zip(words[0::2], words[1::2]):
        found = [row for row in func.slacks["max"] if fnmatch.fnmatchcase(row[2], pattern)]
        if not found:
            fail(f"no timed path into {pattern} ({name})")
        slack, check, end, start = min(found)
        count = len({row[2] for row in found})
        rows.append([name, str(count), f"{slack:.3f}", check, literal(start), literal(end)])
    table("Worst setup path into each listed group of endpoints, func, slow corner",
          ["Group", "Endpoints", "Slack (ns)", "Check", "Start point", "End point"], rows)

    # Take the worst hold path of each mode at the fast corner
    rows = []
    for mode in MODES:
        slack, check, end, start = min(corners[(mode, "fast")].slacks["min"])
        rows.append([mode, f"{slack:.3f}", check, literal(start), literal(end)])
    table("Worst hold path of each mode, fast corner", ["Mode", "Slack (ns)", "Check", "Start point", "End point"], rows)

    # Take the worst setup path of each port group against its budget
    rows = []
    for group in PORT_GROUPS:
        for mode in PORT_MODES.get(group, ("func",)):
            corner = corners[(mode, "slow")]
            found = []
            for slack, check, end, start in corner.slacks["max"]:
                if is_port(start) and fnmatch.fnmatchcase(start, group) and start not in corner.bound_ports:
                    found.append((slack, check, end, start, start, "input"))
                elif is_port(end) and fnmatch.fnmatchcase(end, group):
                    found.append((slack, check, end, start, end, "output"))
            if not found:
                fail(f"no timed path at the {group} ports in {mode}")
            slack, check, end, start, port, direction = min(found)
            if (port, direction) not in corner.budgets:
                fail(f"no {direction} delay on {port} in {corner.folder}/effective.sdc")
            budget, clock = corner.budgets[(port, direction)]
            rows.append([literal(group), mode, f"{direction} {budget:.3f} ({clock})", f"{slack:.3f}",
                         literal(start), literal(end)])
    table("Worst setup path of each port group, slow corner",
          ["Ports", "Mode", "Budget (ns)", "Slack (ns)", "Start point", "End point"], rows)

    # Give the electrical limits with the least margin
    rows = []
    for mode in MODES:
        corner = corners[(mode, "slow")]
        cells = [mode]
        for name, digits in (("max_slew", 3), ("max_capacitance", 2), ("max_fanout", 0)):
            slack, pin, state = corner.limits[name]
            cells.append(f"{slack:.{digits}f} {state.lower()} at {literal(pin)}")
        rows.append(cells)
    table("Least margin to the electrical limits, slow corner",
          ["Mode", "Slew (ns)", "Capacitance (fF)", "Fanout"], rows)
    progress("every table written")


if __name__ == "__main__":
    main()
