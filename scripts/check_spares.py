#!/usr/bin/env python3
"""Spare group check"""

import argparse
import math
import re
import sys

from layout_files import Def, Lef, read_settings, tcl_list

PREFIX = "kb_spare_"
TIE_MASTER = "sg13g2_tielo"


def tie_net(tie):
    """Name of the net that a tie cell drives; a net must not share a cell's name."""
    return tie.replace("_tie_", "_low_")
TIE_OUTPUT = "L_LO"
TIE_LOADS = 8
# Each kind: master, count, input pins, output pin
GROUP = {
    "nand2": ("sg13g2_nand2_1", 2, ("A", "B"), "Y"),
    "nor2": ("sg13g2_nor2_1", 2, ("A", "B"), "Y"),
    "inv": ("sg13g2_inv_1", 2, ("A",), "Y"),
    "mux2": ("sg13g2_mux2_1", 1, ("A0", "A1", "S"), "X"),
    "xor2": ("sg13g2_xor2_1", 1, ("A", "B"), "X"),
    "a21oi": ("sg13g2_a21oi_2", 1, ("A1", "A2", "B1"), "Y"),
    "flop": ("sg13g2_sdfrbpq_1", 1, ("CLK", "D", "SCD", "SCE", "RESET_B"), "Q"),
}
NAME = re.compile(r"^kb_spare_(\d{2})_(\d{2})_(?:(flop)|(tie|" + "|".join(k for k in GROUP if k != "flop") + r")_(\d+))$")


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} faults")
            for fault in faults[:20]:
                print(f"     {fault}")
            if len(faults) > 20:
                print(f"     ... {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"pass {name}{': ' + detail if detail else ''}")


def expected_names(prefix):
    """Every cell name of one group with its master, tie cells apart."""
    names = {}
    for kind, (master, count, _, _) in GROUP.items():
        if kind == "flop":
            names[f"{prefix}_flop"] = master
        else:
            for index in range(count):
                names[f"{prefix}_{kind}_{index}"] = master
    inputs = sum(count * len(pins) for _, count, pins, _ in GROUP.values())
    ties = (inputs + TIE_LOADS - 1) // TIE_LOADS
    return names, {f"{prefix}_tie_{index}": TIE_MASTER for index in range(ties)}


def cell_classes(paths):
    """Full CLASS of each LEF macro, such as CORE SPACER."""
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:])
                elif macro and words == ["END", macro]:
                    macro = None
    return classes


class Layout:
    def __init__(self, path, lef, classes, margins, tile):
        print(f"check_spares: reading {path}")
        self.layout = Def(path)
        self.lef = lef
        self.classes = classes
        self.tile = tile
        bottom, top, left, right = margins
        x0, y0, x1, y1 = self.layout.die
        self.core = (x0 + left, y0 + bottom, x1 - right, y1 - top)
        self.pin_net = {}
        for net, connections in self.layout.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net

    def centre(self, name):
        entry = self.layout.components[name]
        width, height = self.lef.sizes[entry["master"]]
        x, y = entry["location"]
        return x + width / 2, y + height / 2

    def tile_of(self, name):
        x, y = self.centre(name)
        return int((x - self.core[0]) // self.tile), int((y - self.core[1]) // self.tile)

    def is_logic(self, name):
        entry = self.layout.components[name]
        return self.classes.get(entry["master"]) == "CORE" and entry["location"] is not None \
            and not name.startswith(PREFIX)

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        master = self.layout.components[instance]["master"]
        return self.lef.pin_directions.get((master, pin))


def check_tiles(checker, layout, minimum):
    """Logic area per tile, and the tiles that need a group."""
    area = {}
    sums = {}
    for name in layout.layout.components:
        if layout.is_logic(name):
            width, height = layout.lef.sizes[layout.layout.components[name]["master"]]
            key = layout.tile_of(name)
            x, y = layout.centre(name)
            area[key] = area.get(key, 0.0) + width * height
            count, sum_x, sum_y = sums.get(key, (0, 0.0, 0.0))
            sums[key] = (count + 1, sum_x + x, sum_y + y)
    qualifying = {key for key, value in area.items() if value >= minimum}
    layout.logic_centres = {key: (sum_x / count, sum_y / count) for key, (count, sum_x, sum_y) in sums.items()}
    columns = math.ceil((layout.core[2] - layout.core[0]) / layout.tile)
    rows = math.ceil((layout.core[3] - layout.core[1]) / layout.tile)
    print(f"check_spares: {columns} x {rows} tiles of {layout.tile:g} um, {len(area)} with logic, "
          f"{len(qualifying)} with at least {minimum:g} um2")
    for key in sorted(set(area) - qualifying):
        print(f"check_spares: tile {key[0]:02d}_{key[1]:02d} has {area[key]:.0f} um2 of logic, no group")
    return qualifying


def check_groups(checker, layout, qualifying):
    components = layout.layout.components
    spares = sorted(name for name in components if name.startswith(PREFIX))
    groups = {}
    naming = []
    for name in spares:
        match = NAME.match(name)
        if not match:
            naming.append(f"{name} does not follow kb_spare_<col>_<row>_<kind>_<n>")
            continue
        groups.setdefault((int(match[1]), int(match[2])), []).append(name)
    for net in layout.layout.nets:
        if net.startswith(PREFIX) and not re.fullmatch(r"kb_spare_\d{2}_\d{2}_low_\d+", net):
            naming.append(f"net {net} is not a tie net name")
    checker.result("spare names", naming, f"{len(spares)} cells named kb_spare_*")

    # One group in each qualifying tile and none elsewhere
    faults = []
    for key in sorted(qualifying - set(groups)):
        faults.append(f"tile {key[0]:02d}_{key[1]:02d} needs a group and holds none")
    for key in sorted(set(groups) - qualifying):
        faults.append(f"group {key[0]:02d}_{key[1]:02d} stands in a tile that needs none")
    checker.result("groups per tile", faults, f"{len(groups)} groups in {len(qualifying)} tiles")

    # Composition, masters and place of each group
    composition = []
    placement = []
    farthest = 0.0
    for key, names in sorted(groups.items()):
        prefix = f"{PREFIX}{key[0]:02d}_{key[1]:02d}"
        cells, ties = expected_names(prefix)
        wanted = {**cells, **ties}
        for name in sorted(set(wanted) - set(names)):
            composition.append(f"{prefix} has no {name} ({wanted[name]})")
        for name in sorted(set(names) - set(wanted)):
            composition.append(f"{prefix} has an extra cell {name}")
        for name in sorted(set(names) & set(wanted)):
            entry = components[name]
            if entry["master"] != wanted[name]:
                composition.append(f"{name} is {entry['master']}, not {wanted[name]}")
            if entry["status"] not in ("PLACED", "FIXED"):
                placement.append(f"{name} is not placed")
            elif layout.tile_of(name) != key:
                placement.append(f"{name} lies in tile {layout.tile_of(name)[0]:02d}_{layout.tile_of(name)[1]:02d}")
            elif key in layout.logic_centres:
                x, y = layout.centre(name)
                centre_x, centre_y = layout.logic_centres[key]
                farthest = max(farthest, abs(x - centre_x) + abs(y - centre_y))
    cell_count = sum(1 for name in spares if not name.split("_")[-2] == "tie")
    checker.result("group composition", composition,
                   f"{cell_count} spare cells and {len(spares) - cell_count} tie cells")
    checker.result("group placement", placement,
                   f"every cell in its own tile, at most {farthest:.1f} um (x plus y) from its tile's logic centre")
    return groups


def check_connections(checker, layout, groups):
    components = layout.layout.components
    nets = layout.layout.nets
    tie_faults = []
    input_faults = []
    output_faults = []
    flop_faults = []
    loads_seen = []
    for key, names in sorted(groups.items()):
        prefix = f"{PREFIX}{key[0]:02d}_{key[1]:02d}"
        cells, ties = expected_names(prefix)

        # Loads of each tie cell
        tie_nets = {}
        for tie in ties:
            if tie not in components:
                continue
            net = layout.pin_net.get((tie, TIE_OUTPUT))
            if net is None:
                tie_faults.append(f"{tie} drives nothing")
                continue
            if net != tie_net(tie):
                tie_faults.append(f"{tie} drives net {net}, not {tie_net(tie)}")
            loads = [(instance, pin) for instance, pin in nets[net] if (instance, pin) != (tie, TIE_OUTPUT)]
            drivers = [(instance, pin) for instance, pin in loads if layout.direction(instance, pin) != "INPUT"]
            inputs = [(instance, pin) for instance, pin in loads if layout.direction(instance, pin) == "INPUT"]
            loads_seen.append(len(inputs))
            if drivers:
                tie_faults.append(f"{tie} shares net {net} with {' '.join(f'{i}/{p}' for i, p in drivers)}")
            if len(inputs) > TIE_LOADS:
                tie_faults.append(f"{tie} drives {len(inputs)} inputs, over {TIE_LOADS}")
            for instance, pin in inputs:
                if instance not in cells:
                    tie_faults.append(f"{tie} drives {instance}/{pin}, outside its group's spares")
            tie_nets[net] = tie

        # Every spare input on a tie cell of the group, every output open
        for name, master in cells.items():
            if name not in components:
                continue
            kind = "flop" if name.endswith("_flop") else name.split("_")[-2]
            _, _, pins, output = GROUP[kind]
            for pin in pins:
                net = layout.pin_net.get((name, pin))
                if net not in tie_nets:
                    input_faults.append(f"{name}/{pin} is on {net or 'no net'}, not a tie net of {prefix}")
            net = layout.pin_net.get((name, output))
            others = [f"{i}/{p}" for i, p in nets.get(net, []) if (i, p) != (name, output)] if net else []
            if others:
                output_faults.append(f"{name}/{output} drives net {net} to {' '.join(others[:4])}")
            if kind == "flop":
                if layout.pin_net.get((name, "CLK")) not in tie_nets:
                    flop_faults.append(f"{name} has a live clock")
                scan_loads = [i for i, p in nets.get(net, []) if p == "SCD" and i != name] if net else []
                if scan_loads or layout.pin_net.get((name, "SCD")) not in tie_nets:
                    flop_faults.append(f"{name} is stitched into a scan chain")
    checker.result("tie cell loads", tie_faults,
                   f"{len(loads_seen)} tie cells, {min(loads_seen, default=0)} to {max(loads_seen, default=0)} inputs each")
    checker.result("spare inputs tied", input_faults)
    checker.result("spare outputs open", output_faults)
    checker.result("spare flops", flop_faults, "clock tied low, in no chain")


def check(arguments):
    settings = read_settings(arguments.settings)
    lef = Lef()
    paths = [settings["TECH_LEF"], settings["SC_LEF"]]
    paths += [f"{settings['SRAM_DIR']}/lef/{master}.lef" for master in tcl_list(settings["MACRO_MASTERS"])]
    for path in paths:
        print(f"check_spares: reading {path}")
        lef.read(path)
    classes = cell_classes(paths[1:])
    margins = [float(value) for value in tcl_list(settings["CORE_MARGIN"])]
    layout = Layout(arguments.def_file, lef, classes, margins, arguments.tile)
    checker = Checker()
    for section in ("COMPONENTS", "NETS"):
        if section not in layout.layout.sections:
            checker.result(f"section {section}", [f"{arguments.def_file} has no {section}"])
    qualifying = check_tiles(checker, layout, arguments.logic_min)
    groups = check_groups(checker, layout, qualifying)
    check_connections(checker, layout, groups)
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


def escaped(name):
    """Pattern of a name as DEF writes it, with or without escapes."""
    return "".join("\\\\?" + re.escape(character) for character in name)


class DefText:
    """Line-level edits of a DEF, statement by statement."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")

    def section(self, name):
        start = next(index for index, line in enumerate(self.lines) if line.startswith(f"{name} "))
        end = next(index for index in range(start, len(self.lines)) if self.lines[index].strip() == f"END {name}")
        return start, end

    def statement(self, section, name):
        """First and last line of the statement that starts with '- name'."""
        start, end = self.section(section)
        head = re.compile(r"^\s*- " + escaped(name) + r"(\s|$)")
        for index in range(start + 1, end):
            if head.match(self.lines[index]):
                last = index
                while not self.lines[last].rstrip().endswith(";"):
                    last += 1
                return index, last
        raise ValueError(f"no {section} statement for {name}")

    def remove_statement(self, section, name):
        first, last = self.statement(section, name)
        del self.lines[first:last + 1]
        start, _ = self.section(section)
        count = int(self.lines[start].split()[1])
        self.lines[start] = f"{section} {count - 1} ;"

    def add_connection(self, net, instance, pin):
        first, _ = self.statement("NETS", net)
        name = re.sub(r"([\[\]])", r"\\\1", instance)
        self.lines[first] = re.sub(r"^(\s*- \S+)", lambda match: f"{match[1]} ( {name} {pin} )", self.lines[first])

    def remove_connection(self, net, instance, pin):
        first, last = self.statement("NETS", net)
        pattern = re.compile(r"\(\s*" + escaped(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s?")
        for index in range(first, last + 1):
            self.lines[index], count = pattern.subn("", self.lines[index], count=1)
            if count:
                return
        raise ValueError(f"net {net} has no pin {instance}/{pin}")

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines))
        print(f"check_spares: wrote {path}")


def spare_groups(layout):
    return sorted({name[:len(PREFIX) + 5] for name in layout.components if NAME.match(name)})


def damage(arguments):
    """Copy a DEF with a tie cell over its loads, a group missing and a spare output in use."""
    layout = Def(arguments.def_file)
    groups = spare_groups(layout)
    if len(groups) < 3:
        print(f"check_spares: {arguments.def_file} holds {len(groups)} spare groups, 3 needed")
        return 1
    text = DefText(arguments.def_file)

    # Give the first group's tie_0 a ninth load
    overloaded = groups[0]
    text.remove_connection(f"{overloaded}_low_1", f"{overloaded}_inv_0", "A")
    text.add_connection(f"{overloaded}_low_0", f"{overloaded}_inv_0", "A")
    print(f"check_spares: damage {overloaded}_tie_0 given a ninth load, {overloaded}_inv_0/A")

    # Take the second group out
    missing = groups[1]
    for name in sorted(name for name in layout.components if name.startswith(missing + "_")):
        text.remove_statement("COMPONENTS", name)
    for name in sorted(name for name in layout.nets if name.startswith(missing + "_")):
        text.remove_statement("NETS", name)
    print(f"check_spares: damage group {missing} removed")

    # Drive a net of the design from the third group's nand2_0
    used = groups[2]
    net = next(name for name, connections in sorted(layout.nets.items())
               if not name.startswith(PREFIX) and name not in ("VDD", "VSS") and len(connections) >= 2
               and all(instance != "PIN" for instance, _ in connections))
    text.add_connection(net, f"{used}_nand2_0", "Y")
    print(f"check_spares: damage {used}_nand2_0/Y connected to net {net}")
    text.write(arguments.output)
    return 0


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def unchain(arguments):
    """Copy a DEF and its netlist with one ordinary flop taken out of its chain and tied like a spare."""
    lef = Lef()
    lef.read(arguments.cell_lef)
    layout = Def(arguments.def_file)
    flops = {name for name, entry in layout.components.items()
             if (entry["master"], "SCD") in lef.pin_directions and not name.startswith(PREFIX)}
    pin_net = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    # Find a flop whose Q goes straight to the next flop's scan input
    victim = successor = None
    for name in sorted(flops):
        net = pin_net.get((name, "Q"))
        following = sorted(i for i, p in layout.nets.get(net, []) if p == "SCD" and i in flops) if net else []
        if len(following) == 1 and (name, "SCD") in pin_net and (name, "SCE") in pin_net:
            victim, successor = name, following[0]
            break
    groups = spare_groups(layout)
    if victim is None or len(groups) < 2:
        print("check_spares: no flop to take out of its chain, or fewer than two spare groups")
        return 1
    scan_tie = f"{groups[0]}_low_2"
    enable_tie = f"{groups[1]}_low_2"

    # Rewire the DEF
    text = DefText(arguments.def_file)
    previous = pin_net[(victim, "SCD")]
    text.remove_connection(pin_net[(victim, "Q")], successor, "SCD")
    text.remove_connection(previous, victim, "SCD")
    text.add_connection(previous, successor, "SCD")
    text.remove_connection(pin_net[(victim, "SCE")], victim, "SCE")
    text.add_connection(scan_tie, victim, "SCD")
    text.add_connection(enable_tie, victim, "SCE")
    text.write(arguments.def_output)

    # Rewire the netlist the same way
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")

    def instance_span(name):
        match = re.search(r"\n\s*\w+\s+" + re.escape(verilog_name(name)) + r"\s*\(", netlist)
        if not match:
            raise ValueError(f"no instance {name} in {arguments.netlist}")
        return match.start(), netlist.index(";", match.start())

    def pins_of(name):
        start, end = instance_span(name)
        return dict(pin.findall(netlist[start:end]))

    def rewire(name, changes):
        nonlocal netlist
        start, end = instance_span(name)
        statement = netlist[start:end]
        for pin_name, net in changes.items():
            statement, count = re.subn(r"\." + pin_name + r"\(\s*(\\\S+\s|[^()\s]*)\s*\)",
                                       lambda _: f".{pin_name}({net})", statement)
            if count != 1:
                raise ValueError(f"no pin {pin_name} on {name}")
        netlist = netlist[:start] + statement + netlist[end:]

    victim_pins = pins_of(victim)
    if pins_of(successor).get("SCD", "").strip() != victim_pins.get("Q", "").strip():
        print(f"check_spares: {successor} does not take its scan input from {victim} in {arguments.netlist}")
        return 1
    rewire(successor, {"SCD": victim_pins["SCD"]})
    rewire(victim, {"SCD": scan_tie, "SCE": enable_tie})
    with open(arguments.netlist_output, "w") as handle:
        handle.write(netlist)
    print(f"check_spares: wrote {arguments.netlist_output}")
    print(f"check_spares: unchained {victim}, {successor} now takes the scan input of {victim}, "
          f"{victim} SCD on {scan_tie} and SCE on {enable_tie}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="check the spare groups of a DEF")
    checking.add_argument("--settings", required=True)
    checking.add_argument("--def", dest="def_file", required=True)
    checking.add_argument("--tile", type=float, required=True, help="tile edge in um")
    checking.add_argument("--logic-min", type=float, required=True, help="least logic area in um2 of a tile with a group")
    damaging = commands.add_parser("damage", help="write a DEF with three spare faults")
    damaging.add_argument("--def", dest="def_file", required=True)
    damaging.add_argument("--output", required=True)
    unchaining = commands.add_parser("unchain", help="write a DEF and netlist with one flop out of its chain")
    unchaining.add_argument("--def", dest="def_file", required=True)
    unchaining.add_argument("--netlist", required=True)
    unchaining.add_argument("--cell-lef", required=True)
    unchaining.add_argument("--def-output", required=True)
    unchaining.add_argument("--netlist-output", required=True)
    arguments = parser.parse_args()
    sys.exit({"check": check, "damage": damage, "unchain": unchain}[arguments.command](arguments))


if __name__ == "__main__":
    main()
