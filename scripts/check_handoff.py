#!/usr/bin/env python3
"""Hand-off views read back"""

import argparse
import os
import re
import statistics
import sys

import klayout.db

import layout_files
import liberty
import pin_order

SUPPLY_PINS = {"VDD", "VSS"}
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
VOLTAGE = re.compile(r"_(\d+)p(\d+)V_")
ARRIVAL = re.compile(r"^#\s+(\w+) early ([-\d.]+) late ([-\d.]+) ns at (\S+)$", re.M)
# The slack files carry six decimals, so a smaller difference is rounding
SLACK_TOLERANCE_NS = 1e-6
# A resolved delay and its arrival are each rounded to 0.1 ps
BUDGET_TOLERANCE_NS = 2e-4
GRADE_ROW = re.compile(r"^\s*(\d+)\s+\{([-\d.\s]+)\}\s*$")
GRADE_NAMES = re.compile(r"^lassign \[dict get \$kb_grades \$kb_grade\] (.+)$", re.M)
# Ports whose -max delay against clk is the grade's budget of that name
# Budget, direction, ports and the modes that carry it; in scan shift rst_n
# goes straight to the core's registers and has a bound instead
GRADE_BUDGET_PORTS = (
    ("edge_input_max", "INPUT", re.compile(r"^edge_"), ("func", "shift")),
    ("image_input_max", "INPUT", re.compile(r"^(img_|pix_tready$)"), ("func", "shift")),
    ("clk_output_max", "OUTPUT", re.compile(r"^(edge_|img_|pix_)"), ("func", "shift")),
    ("reset_input_max", "INPUT", re.compile(r"^rst_n$"), ("func",)),
)
PORT_DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{([^}]+)\}\]$")


class Failures(list):
    def check(self, condition, message):
        if not condition:
            self.append(message)
            print(f"FAIL {message}")
        return condition


def bits(name, high, low):
    if high is None:
        return [name]
    high, low = int(high), int(low)
    return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


def read_netlist(path, design):
    """Ports with their directions, and every net, of the design's module."""
    ports = {}
    nets = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == design
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = DECLARATION.match(line)
            if not match:
                continue
            kind, high, low, name = match.groups()
            for bit in bits(name.lstrip("\\"), high, low):
                nets.add(bit)
                if kind != "wire":
                    ports[bit] = kind.upper()
    if not ports:
        raise ValueError(f"{path}: no port of module {design}")
    return ports, nets


def read_model(path, design):
    """Pins and directions of the model's cell, its nominal voltage and its clock-to-output and check times."""
    library = liberty.parse(path)
    cells = [cell for cell in library.children("cell") if cell.name == design]
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell {design}, found {len(cells)}")
    cell = cells[0]
    pins = {}
    arcs = {}
    groups = [(pin, None) for pin in cell.children("pin")]
    for bus in cell.children("bus"):
        groups += [(pin, bus.attributes.get("direction")) for pin in bus.children("pin")]
    for pin, bus_direction in groups:
        direction = pin.attributes.get("direction", bus_direction)
        if direction is None:
            raise ValueError(f"{path}: pin {pin.name} has no direction")
        pins[pin.name] = direction.upper()
        for timing in pin.children("timing"):
            # Early times stand in the groups with an sdf_cond; take the late ones
            if "sdf_cond" in timing.attributes:
                continue
            kind = timing.attributes.get("timing_type", "combinational")
            tables = [group for group in timing.groups if "values" in group.complex]
            if not tables:
                raise ValueError(f"{path}: pin {pin.name} has a {kind} arc without a table")
            values = [liberty.first_value(group.complex["values"][0]) for group in tables
                      if group.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
            if values:
                arcs.setdefault((pin.name, kind), []).append(max(values))
    if "nom_voltage" not in library.attributes:
        raise ValueError(f"{path}: no nom_voltage")
    return pins, float(library.attributes["nom_voltage"]), arcs


def read_spef(path):
    """Design name, capacitance unit and the names of the nets with parasitics."""
    names = {}
    nets = set()
    header = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            words = line.split()
            if section == "map":
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                    continue
                if not words:
                    continue
                section = None
            if line.startswith("*D_NET"):
                if len(words) != 3:
                    raise ValueError(f"{path}: unparsed line '{line.strip()}'")
                nets.add(names.get(words[1], words[1]).replace("\\", ""))
            elif line.startswith(("*DESIGN ", "*C_UNIT")) and len(words) > 1:
                header[words[0]] = " ".join(words[1:]).strip('"')
    if "*DESIGN" not in header or "*C_UNIT" not in header:
        raise ValueError(f"{path}: no *DESIGN or *C_UNIT line")
    return header, nets


def read_pin_table(path):
    rows = {}
    row = re.compile(r'^\s+"``([^`]+)``", "(\w+)", "(\w+)", (\d+), "(\w+)", ([-\d.]+), ([-\d.]+)$')
    with open(path) as handle:
        for line in handle:
            match = row.match(line)
            if match:
                rows[match.group(1)] = match.group(2).upper()
            elif line.startswith("   \""):
                raise ValueError(f"{path}: unparsed row '{line.strip()}'")
    return rows


def read_port_slack(path):
    """Ports with their direction, and the slack of each path by port, check and other end."""
    ports = {}
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) == 3 and words[2] == "none" and words[1] in ("input", "output"):
                ports[words[0]] = words[1]
                continue
            if len(words) != 5 or words[1] not in ("input", "output") or words[2] not in ("setup", "hold"):
                raise ValueError(f"{path}: unparsed line '{line.strip()}'")
            name, direction, check, other, slack = words
            ports[name] = direction
            key = (name, check, other)
            slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    if not ports:
        raise ValueError(f"{path}: no port")
    return ports, slacks


def compare_port_slack(failures, label, signed_off, handed_off):
    """Hand-off less signed-off slack of every port path, which must never be above zero.

    Returns, by direction and check, the number of paths and the largest and smallest difference with its port."""
    (ports, before), (ports_after, after) = signed_off, handed_off
    failures.check(ports == ports_after, f"{label}: ports differ between the constraint sets, "
                                         f"e.g. {sorted(set(ports.items()) ^ set(ports_after.items()))[:3]}")
    only = sorted(set(before) ^ set(after))
    failures.check(not only, f"{label}: {len(only)} port paths timed under one constraint set only, e.g. {only[:3]}")
    summary = {}
    looser = {}
    for key in sorted(set(before) & set(after)):
        name, check, other = key
        difference = after[key] - before[key]
        if difference > SLACK_TOLERANCE_NS:
            looser.setdefault((name, check), []).append((difference, other))
        entry = summary.setdefault((ports[name], check), [0, (difference, name), (difference, name)])
        entry[0] += 1
        entry[1] = max(entry[1], (difference, name))
        entry[2] = min(entry[2], (difference, name))
    for (name, check), paths in sorted(looser.items()):
        difference, other = max(paths)
        key = (name, check, other)
        failures.check(False, f"{label}: {name} {check} slack {after[key]:.4f} ns is looser than the signed-off "
                              f"{before[key]:.4f} ns by {difference:.4f} ns (path with {other}, "
                              f"{len(paths)} paths of the port looser)")
    return summary


def compare_pins(failures, label, pins, reference, reference_label):
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    turned = sorted(name for name in set(pins) & set(reference) if pins[name] != reference[name])
    failures.check(not missing, f"{label}: lacks {len(missing)} of the {reference_label}'s pins, e.g. {missing[:3]}")
    failures.check(not extra, f"{label}: has pins that the {reference_label} lacks ({len(extra)}), e.g. {extra[:3]}")
    failures.check(not turned, f"{label}: has pins in another direction than in the {reference_label} "
                               f"({len(turned)}), e.g. {[(name, pins[name], reference[name]) for name in turned[:3]]}")


def read_grade(path, grade):
    """The grade's row of the speed grade table, by the constraints' variable names."""
    with open(path) as handle:
        text = handle.read()
    table = re.search(r"^set kb_grades \{\n(.*?)^\}", text, re.M | re.S)
    names = GRADE_NAMES.search(text)
    if not table or not names:
        raise ValueError(f"{path}: no speed grade table")
    names = names.group(1).split()
    rows = {}
    for line in table.group(1).splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = GRADE_ROW.match(line)
        if not match or len(match.group(2).split()) != len(names):
            raise ValueError(f"{path}: unparsed grade row '{line.strip()}'")
        rows[match.group(1)] = dict(zip(names, (float(value) for value in match.group(2).split())))
    if grade not in rows:
        raise ValueError(f"{path}: no speed grade {grade}, only {sorted(rows)}")
    missing = [name for name in ["clk_period"] + [name for name, _, _, _ in GRADE_BUDGET_PORTS] if name not in rows[grade]]
    if missing:
        raise ValueError(f"{path}: the grade table has no {missing}")
    return rows[grade]


def check_grade(failures, path, text, label, grade, values, arrivals, ports):
    """The period and clk port budgets that the constraints carry, against the grade's."""
    mode = label.split()[0]
    period = values["clk_period"]
    before = len(failures)
    commands = [line for line in text.splitlines() if not line.lstrip().startswith("#")]

    # Period of clk in the functional mode
    if mode == "func":
        clocks = re.findall(r"^create_clock -name clk -period (\S+) ", text, re.M)
        if failures.check(len(clocks) == 1, f"{path}: {len(clocks)} definitions of clk"):
            failures.check(abs(float(clocks[0]) - period) < 1e-4,
                           f"{path}: clk period {float(clocks[0]):g} ns is not the {grade} MHz grade's {period:g} ns")

    # Budgets of the clk ports, from the resolved -max delays and the arrival
    if not failures.check("clk" in arrivals, f"{path}: no clk arrival, so no budget can be read"):
        return
    early, late = (float(value) for value in arrivals["clk"])
    budgets = {}
    output_clocks = {}
    for line in commands:
        match = PORT_DELAY.match(line)
        if not match:
            if line.startswith(("set_input_delay", "set_output_delay")):
                failures.check(False, f"{path}: unparsed port delay '{line[:120]}'")
            continue
        direction, delay, clock, options, names = match.groups()
        if "-max" not in options.split():
            continue
        for name in names.split():
            if direction == "output":
                output_clocks[name] = clock
            if clock == "clk":
                budget = float(delay) - late if direction == "input" else float(delay) + early
                budgets[name] = budget
    for name, direction, pattern, modes in GRADE_BUDGET_PORTS:
        if mode not in modes:
            continue
        group = sorted(port for port in budgets if ports.get(port) == direction and pattern.match(port))
        if not failures.check(group, f"{path}: no {direction.lower()} port with a {name} budget against clk"):
            continue
        wrong = [port for port in group if abs(budgets[port] - values[name]) > BUDGET_TOLERANCE_NS]
        failures.check(not wrong, f"{path}: {len(wrong)} of {len(group)} ports read {name} as "
                                  f"{sorted({round(budgets[port], 4) for port in wrong})[:3]} ns against clk, "
                                  f"not the {grade} MHz grade's {values[name]:g} ns, e.g. {wrong[:3]}")

    # Ignored-latency bounds at the period, or at the period less the arrival
    # that an output's resolved delay holds
    wrong = []
    count = 0
    for line in commands:
        if not line.startswith("set_max_delay ") or "-ignore_clock_latency" not in line:
            continue
        count += 1
        bound = float(line.split()[-1])
        target = re.search(r"-to \[get_ports \{([^}]+)\}\]", line)
        expected = period
        if target and target.group(1) in output_clocks:
            clock = output_clocks[target.group(1)]
            expected = period - float(arrivals[clock][0]) if clock in arrivals else None
        if expected is None or abs(bound - expected) > BUDGET_TOLERANCE_NS:
            wrong.append(line[:120])
    failures.check(count > 0, f"{path}: no ignored-latency bound")
    failures.check(not wrong, f"{path}: {len(wrong)} of {count} ignored-latency bounds are not at the {grade} MHz "
                              f"grade's period {period:g} ns, e.g. {wrong[:2]}")
    if len(failures) == before:
        print(f"check_handoff: {label} SDC carries the {grade} MHz grade's period {period:g} ns and budgets "
              f"({', '.join(f'{name} {values[name]:g}' for name, _, _, modes in GRADE_BUDGET_PORTS if mode in modes)} ns) "
              f"on {len(budgets)} clk ports and {count} ignored-latency bounds")


def check_gds(failures, path, design, die):
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if not failures.check(tops == [design], f"{path}: top cells {tops}, expected {design}"):
        return
    box = layout.top_cell().dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    # The pins sit on all four edges, so the layout spans the die
    failures.check(all(abs(value - limit) < 1.0 for value, limit in zip(outline, die)),
                   f"{path}: layout spans {outline}, not the die {die}")
    print(f"check_handoff: GDS top cell {design}, {box.width():.2f} by {box.height():.2f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of one database's hand-off views")
    parser.add_argument("--def", dest="def_path", required=True, help="the database's routed DEF")
    parser.add_argument("--settings", required=True, help="flow settings, for the design name and corners")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--committed-table", help="a committed pin order table that must match the built one")
    parser.add_argument("--grade-table", required=True, help="the constraints' speed grade table")
    parser.add_argument("--grade", required=True, help="the speed grade whose period and budgets the views carry")
    arguments = parser.parse_args()

    settings = layout_files.read_settings(arguments.settings)
    design = settings["DESIGN_NAME"]
    corners = layout_files.tcl_list(settings["CORNERS"])
    views = arguments.views
    failures = Failures()
    grade = read_grade(arguments.grade_table, arguments.grade)

    def view(name):
        path = os.path.join(views, name)
        return path if failures.check(os.path.isfile(path) and os.path.getsize(path) > 0,
                                      f"{path}: missing or empty") else None

    # Layout and netlists
    print(f"check_handoff: reading {arguments.def_path}")
    layout = layout_files.Def(arguments.def_path)
    layout_pins = {name: pin["direction"] for name, pin in layout.pins.items() if name not in SUPPLY_PINS}
    die = layout.die
    netlist_path = view(f"{design}.v")
    power_path = view(f"{design}_power.v")
    if netlist_path is None or power_path is None:
        sys.exit("check_handoff: FAIL, no netlist to compare with")
    ports, nets = read_netlist(netlist_path, design)
    power_ports, _ = read_netlist(power_path, design)
    print(f"check_handoff: netlist {len(ports)} ports, {len(nets)} nets")
    compare_pins(failures, "netlist", ports, layout_pins, "layout")
    failures.check(set(power_ports) - set(ports) == SUPPLY_PINS,
                   f"{power_path}: supply ports {sorted(set(power_ports) - set(ports))}, expected {sorted(SUPPLY_PINS)}")

    # GDS
    gds_path = view(f"{design}.gds")
    if gds_path:
        check_gds(failures, gds_path, design, die)

    # LEF abstract
    lef_path = view(f"{design}.lef")
    if lef_path:
        lef = layout_files.Lef()
        lef.read(lef_path)
        if failures.check(design in lef.sizes, f"{lef_path}: no MACRO {design} with a SIZE"):
            width, height = lef.sizes[design]
            failures.check(abs(width - (die[2] - die[0])) < 0.001 and abs(height - (die[3] - die[1])) < 0.001,
                           f"{lef_path}: SIZE {width} BY {height} is not the die's {die[2] - die[0]} by {die[3] - die[1]}")
            lef_pins = {pin: direction for (macro, pin), direction in lef.pin_directions.items() if macro == design}
            supplies = {name: lef_pins.pop(name) for name in SUPPLY_PINS if name in lef_pins}
            failures.check(set(supplies) == SUPPLY_PINS, f"{lef_path}: supply pins {sorted(supplies)}")
            compare_pins(failures, lef_path, lef_pins, ports, "netlist")
            compare_pins(failures, lef_path, lef_pins, layout_pins, "layout")
            with open(lef_path) as handle:
                failures.check(re.search(r"^\s*OBS\b", handle.read(), re.M) is not None, f"{lef_path}: no OBS")
            print(f"check_handoff: LEF {width} by {height} um, {len(lef_pins)} signal pins")

    # Liberty models, one a mode and corner
    for mode in arguments.modes:
        delays = {}
        for corner in corners:
            path = view(f"{design}_{mode}_{corner}.lib")
            if path is None:
                continue
            try:
                pins, voltage, arcs = read_model(path, design)
            except (ValueError, IndexError, KeyError) as error:
                failures.check(False, f"{path}: unparsed: {error}")
                continue
            compare_pins(failures, path, pins, ports, "netlist")
            suffix = layout_files.tcl_list(settings[f"CORNER_SUFFIX_{corner}"])[1]
            match = VOLTAGE.search(f"_{suffix}_")
            failures.check(match and abs(voltage - float(f"{match.group(1)}.{match.group(2)}")) < 1e-6,
                           f"{path}: nominal voltage {voltage} V is not the {corner} corner's ({suffix})")
            outputs = [max(values) for (pin, kind), values in arcs.items() if kind == "rising_edge"]
            checks = [(pin, kind) for (pin, kind) in arcs if kind in ("setup_rising", "hold_rising")]
            if failures.check(outputs and checks, f"{path}: no clock-to-output arc or no setup and hold check"):
                delays[corner] = statistics.median(outputs)
                print(f"check_handoff: {mode} {corner} model, {len(pins)} pins, {len(outputs)} clock-to-output arcs "
                      f"(median {delays[corner]:.3f} ns), {len(checks)} setup and hold checks")
        # A model written with another corner loaded carries that corner's delays
        ordered = [delays[corner] for corner in corners if corner in delays]
        failures.check(len(ordered) == len(corners) and all(a > b for a, b in zip(ordered, ordered[1:])),
                       f"{mode}: clock-to-output does not fall from corner to corner "
                       f"({', '.join(f'{corner} {delay:.3f}' for corner, delay in delays.items())})")

    # Parasitics, one a corner
    single = {name for name, connections in layout.nets.items() if len(connections) < 2}
    for corner in corners:
        path = view(f"{design}_{corner}.spef")
        if path is None:
            continue
        try:
            header, spef_nets = read_spef(path)
        except ValueError as error:
            failures.check(False, f"{path}: unparsed: {error}")
            continue
        failures.check(header["*DESIGN"] == design, f"{path}: design {header['*DESIGN']}")
        missing = sorted(nets - spef_nets - single)
        unknown = sorted(spef_nets - nets)
        failures.check(not missing, f"{path}: {len(missing)} netlist nets without parasitics, e.g. {missing[:3]}")
        failures.check(not unknown, f"{path}: {len(unknown)} nets that the netlist lacks, e.g. {unknown[:3]}")
        print(f"check_handoff: {corner} SPEF, {len(spef_nets)} nets, {len(nets - spef_nets)} netlist nets "
              f"without parasitics have one pin, C unit {header['*C_UNIT']}")

    # Constraints, one a mode and corner
    for mode in arguments.modes:
        for corner in corners:
            path = view(f"{design}_{mode}_{corner}.sdc")
            if path is None:
                continue
            with open(path) as handle:
                text = handle.read()
            commands = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
            failures.check(re.search(r"^\s*source\s", commands, re.M) is None,
                           f"{path}: still sources a file, so it does not stand alone")
            for word in ("-reference_pin", "at_mean_arrival", "mean_clock_arrival"):
                failures.check(word not in commands, f"{path}: still holds {word}, so it does not stand alone")
            arrivals = {clock: (early, late) for clock, early, late, _ in ARRIVAL.findall(text)}
            clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
            failures.check(clocks and set(clocks) == set(arrivals),
                           f"{path}: clocks {clocks} against arrivals {sorted(arrivals)}")
            named = set(re.findall(r"get_ports \{([^}]+)\}", text))
            unknown = sorted(named - set(ports))
            failures.check(not unknown, f"{path}: {len(unknown)} ports that the netlist lacks, e.g. {unknown[:3]}")
            print(f"check_handoff: {mode} {corner} SDC, arrivals "
                  f"{', '.join(f'{name} {early} to {late} ns' for name, (early, late) in sorted(arrivals.items()))}")
            check_grade(failures, path, text, f"{mode} {corner}", arguments.grade, grade, arrivals, ports)

    # Port paths under the hand-off and the signed-off constraints
    rows = []
    for mode in arguments.modes:
        for corner in corners:
            sdc = os.path.join(views, f"{design}_{mode}_{corner}.sdc")
            paths = [view(os.path.join("ports", f"{mode}_{corner}_{kind}.txt")) for kind in ("signoff", "handoff")]
            if None in paths:
                continue
            try:
                signed_off, handed_off = (read_port_slack(path) for path in paths)
            except ValueError as error:
                failures.check(False, str(error))
                continue
            summary = compare_port_slack(failures, sdc, signed_off, handed_off)
            for (direction, check), (count, largest, smallest) in sorted(summary.items()):
                rows.append((mode, corner, direction, check, count, largest, smallest))
                print(f"check_handoff: {mode} {corner} {direction} {check}, {count} port paths, hand-off less "
                      f"signed-off slack {smallest[0]:+.4f} ns ({smallest[1]}) to {largest[0]:+.4f} ns ({largest[1]})")
    if rows:
        table = os.path.join(views, "ports", "comparison.txt")
        with open(table, "w") as handle:
            handle.write(f"# Hand-off less signed-off slack of the port paths of {views}, in ns,\n"
                         f"# written by scripts/check_handoff.py\n"
                         f"# mode corner direction check paths smallest port largest port\n")
            for mode, corner, direction, check, count, largest, smallest in rows:
                handle.write(f"{mode} {corner} {direction} {check} {count} "
                             f"{smallest[0]:+.4f} {smallest[1]} {largest[0]:+.4f} {largest[1]}\n")
        print(f"check_handoff: wrote {table}")

    # Pin order table
    table_path = view("pin_order.rst")
    if table_path:
        try:
            table = read_pin_table(table_path)
        except ValueError as error:
            failures.check(False, str(error))
        else:
            compare_pins(failures, table_path, table, layout_pins, "layout")
            expected = {row["name"] for row in pin_order.pin_edges(layout)}
            failures.check(set(table) == expected, f"{table_path}: rows differ from the layout's signal pins")
            print(f"check_handoff: pin order table, {len(table)} pins")
            if arguments.committed_table:
                # The first line names the command that wrote the table, and may differ
                with open(table_path) as built, open(arguments.committed_table) as committed:
                    same = built.readlines()[1:] == committed.readlines()[1:]
                failures.check(same, f"{arguments.committed_table}: differs from {table_path}, run make pin-order")

    if failures:
        print(f"check_handoff: FAIL, {len(failures)} problems in {views}")
        sys.exit(1)
    print(f"check_handoff: PASS, {views}")


if __name__ == "__main__":
    main()
