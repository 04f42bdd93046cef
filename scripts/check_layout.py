#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import os
import re
import sys

from layout_files import Def, Lef, read_settings, tcl_list

DEF_ORIENTATION = {"N": "R0", "S": "R180", "E": "R90", "W": "R270", "FN": "MY", "FS": "MX", "FE": "MX90", "FW": "MY90"}
TOLERANCE = 1e-3


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} faults")
            for fault in faults[:12]:
                print(f"     {fault}")
            if len(faults) > 12:
                print(f"     ... {len(faults) - 12} more")
        else:
            self.passed += 1
            print(f"pass {name}{': ' + detail if detail else ''}")


def load_lef(settings):
    lef = Lef()
    paths = [settings["TECH_LEF"], settings["SC_LEF"]]
    paths += [os.path.join(settings["SRAM_DIR"], "lef", f"{master}.lef") for master in tcl_list(settings["MACRO_MASTERS"])]
    for path in paths:
        print(f"check_layout: reading {path}")
        lef.read(path)
    return lef


def box_of(layout, lef, name):
    entry = layout.components[name]
    if entry["location"] is None:
        return None
    width, height = lef.sizes[entry["master"]]
    if entry["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["location"]
    return (x, y, x + width, y + height)


def core_box(layout, settings):
    bottom, top, left, right = (float(value) for value in tcl_list(settings["CORE_MARGIN"]))
    x0, y0, x1, y1 = layout.die
    return (x0 + left, y0 + bottom, x1 - right, y1 - top)


def macros_of(layout, lef):
    return sorted(name for name, entry in layout.components.items() if lef.classes.get(entry["master"]) == "BLOCK")


def check_utilization(checker, layout, lef, settings):
    core = core_box(layout, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for entry in layout.components.values():
        if lef.classes.get(entry["master"]) in ("CORE", "BLOCK") and not entry["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            width, height = lef.sizes[entry["master"]]
            area += width * height
    utilization = 100.0 * area / core_area
    target = float(settings["CORE_UTILIZATION"])
    faults = []
    if abs(utilization - target) > 1.0:
        faults.append(f"utilization {utilization:.1f} % against {target:.0f} %")
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    wanted = float(settings["CORE_WIDTH_TO_HEIGHT"])
    if abs(ratio - wanted) > 0.01:
        faults.append(f"core width to height {ratio:.3f} against {wanted}")
    checker.result("utilization at the floorplan", faults,
                   f"{utilization:.1f} %, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")


def check_macros(checker, layout, lef, settings):
    macros = macros_of(layout, lef)
    roles = tcl_list(settings["MACRO_ROLES"])
    core = core_box(layout, settings)
    orientation_faults = []
    role_faults = []
    for role, masters, pattern, orientation in zip(roles[0::4], roles[1::4], roles[2::4], roles[3::4]):
        found = [name for name in macros
                 if layout.components[name]["master"] in tcl_list(masters) and re.search(pattern, name)]
        if len(found) != 1:
            role_faults.append(f"role {role} matches {len(found)} macros")
            continue
        actual = DEF_ORIENTATION.get(layout.components[found[0]]["orientation"], "?")
        if actual != orientation:
            orientation_faults.append(f"{role} {found[0]} is {actual}, planned {orientation}")
    for name in macros:
        actual = DEF_ORIENTATION.get(layout.components[name]["orientation"], "?")
        if actual not in ("R0", "MX"):
            orientation_faults.append(f"{name} is {actual}, only R0 and MX are allowed")
        if layout.components[name]["status"] not in ("FIXED", "FIRM", "COVER"):
            orientation_faults.append(f"{name} is not fixed")
        box = box_of(layout, lef, name)
        if box is None or box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE \
                or box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE:
            orientation_faults.append(f"{name} is not inside the core")
    checker.result("macro roles", role_faults, f"{len(macros)} macros")
    checker.result("macro orientation", orientation_faults)

    # Channels between facing macros
    channel = float(settings["MACRO_CHANNEL_MIN"])
    faults = []
    narrowest = None
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a = box_of(layout, lef, first)
            b = box_of(layout, lef, second)
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x < 0 and gap_y < 0:
                faults.append(f"{first} overlaps {second}")
            elif gap_x < 0 or gap_y < 0:
                gap = max(gap_x, gap_y)
                narrowest = gap if narrowest is None else min(narrowest, gap)
                if gap < channel - TOLERANCE:
                    faults.append(f"{first} and {second} are {gap:.1f} um apart, under {channel:.0f}")
    checker.result("macro channels", faults, f"narrowest {narrowest:.1f} um" if narrowest is not None else "")

    # Keep-outs: no cell inside a macro's halo
    halo_x, halo_y = (float(value) for value in tcl_list(settings["MACRO_PLACE_HALO"]))
    zones = []
    for name in macros:
        x0, y0, x1, y1 = box_of(layout, lef, name)
        zones.append((name, (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
    faults = []
    for name, entry in layout.components.items():
        if lef.classes.get(entry["master"]) != "CORE" or entry["location"] is None:
            continue
        box = box_of(layout, lef, name)
        for macro, zone in zones:
            if box[0] < zone[2] - TOLERANCE and zone[0] < box[2] - TOLERANCE \
                    and box[1] < zone[3] - TOLERANCE and zone[1] < box[3] - TOLERANCE:
                faults.append(f"{name} lies in the keep-out of {macro}")
    checker.result("macro keep-outs", faults, f"halo {halo_x:g} x {halo_y:g} um")


def side_of(location, die):
    x, y = location
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(checker, layout, settings):
    die = layout.die
    regions = tcl_list(settings["IO_REGIONS"])
    span = float(settings["IO_SOUTH_MIDDLE_SPAN"])
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    stretches = {
        "all": lambda x, y: True,
        "upper": lambda x, y: y >= middle_y - TOLERANCE,
        "lower": lambda x, y: y <= middle_y + TOLERANCE,
        "east": lambda x, y: x >= middle_x - TOLERANCE,
        "middle": lambda x, y: abs(x - middle_x) <= span / 2 + TOLERANCE,
    }
    faults = []
    claimed = set()
    for pattern, side, stretch in zip(regions[0::3], regions[1::3], regions[2::3]):
        names = [name for name in layout.pins if fnmatch.fnmatchcase(name, pattern) and name not in claimed]
        if not names:
            faults.append(f"no port matches {pattern}")
        for name in names:
            claimed.add(name)
            pin = layout.pins[name]
            if pin["location"] is None:
                faults.append(f"{name} is not placed")
                continue
            actual = side_of(pin["location"], die)
            if actual != side or not stretches[stretch](*pin["location"]):
                faults.append(f"{name} is on the {actual} side at {pin['location'][0]:.1f} {pin['location'][1]:.1f}, planned {side} {stretch}")
    for name in layout.pins:
        if name not in claimed and layout.pins[name]["net"] not in ("VDD", "VSS"):
            faults.append(f"{name} has no planned side")
    checker.result("pin sides", faults, f"{len(claimed)} ports")


def check_layers(checker, layout, lef, settings):
    order = lef.routing_layers
    top = "Metal5"
    faults = []
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        if order.index(settings[name]) > order.index(top):
            faults.append(f"{name} is {settings[name]}, above {top}")
    for name, pin in layout.pins.items():
        if pin["net"] in ("VDD", "VSS") or pin["layer"] is None:
            continue
        if pin["layer"] not in order or order.index(pin["layer"]) > order.index(top):
            faults.append(f"port {name} on {pin['layer']}")
    routed = 0
    for name, layers in layout.net_layers.items():
        if layers:
            routed += 1
        for layer in layers:
            if layer in order and order.index(layer) > order.index(top):
                faults.append(f"net {name} routed on {layer}")
    checker.result("routing layers", faults, f"signals up to {top}, {routed} routed nets read")


def check_banned(checker, layout, banned, settings):
    prices = tcl_list(settings["BANNED_PRICES"])
    prices = dict(zip(prices[0::2], (int(value) for value in prices[1::2])))
    counts = {name: 0 for name in banned}
    for entry in layout.components.values():
        if entry["master"] in counts:
            counts[entry["master"]] += 1
    faults = [f"banned cell {name} has no price" for name in banned if name not in prices]
    total = sum(count * prices.get(name, 0) for name, count in counts.items())
    limit = int(settings["BANNED_PRICE_LIMIT"])
    if total > limit:
        faults.append(f"priced banned cells {total}, over {limit}")
    detail = ", ".join(f"{name} {count}" for name, count in counts.items())
    checker.result("priced banned cells", faults, f"{total} of {limit} ({detail})")


class Netlist:
    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.pin_net = {}
        self.drivers = {}
        self.clock_ports = {}
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.layout.pins.get(pin, {}).get("direction") == "INPUT" else "INPUT"
        master = self.layout.components[instance]["master"]
        return self.lef.pin_directions.get((master, pin), "INPUT")

    def master(self, instance):
        return self.layout.components[instance]["master"]

    def driver(self, net):
        if net not in self.drivers:
            drivers = [(instance, pin) for instance, pin in self.layout.nets.get(net, [])
                       if self.direction(instance, pin) == "OUTPUT"]
            self.drivers[net] = drivers[0] if len(drivers) == 1 else None
        return self.drivers[net]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, []) if self.direction(instance, pin) == "INPUT"]

    def is_repeater(self, instance):
        return re.search(r"_(buf|inv)_\d+$", self.master(instance)) is not None

    def clock_port(self, instance):
        net = self.pin_net.get((instance, "CLK"))
        if net not in self.clock_ports:
            self.clock_ports[net] = self.trace_clock(net)
        return self.clock_ports[net]

    def trace_clock(self, net):
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            source, pin = driver
            if source == "PIN":
                return pin
            if (source, "CLK") in self.pin_net:
                net = self.pin_net[(source, "CLK")]
            elif self.is_repeater(source):
                net = self.pin_net.get((source, "A"))
            else:
                return None
        return None

    def scan_successors(self, net):
        """Scan data pins and ports that a net reaches through repeaters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads(current):
                if instance == "PIN":
                    found.append(("PIN", pin, inverted))
                elif pin == "SCD":
                    found.append((instance, pin, inverted))
                elif pin == "A" and self.is_repeater(instance):
                    output = "Y" if "_inv_" in self.master(instance) else "X"
                    following = self.pin_net.get((instance, output))
                    if following:
                        pending.append((following, inverted ^ (output == "Y")))
        return found


def check_chains(checker, layout, lef, settings, spare_pattern=None):
    netlist = Netlist(layout, lef)
    flops = {name for name, entry in layout.components.items() if (entry["master"], "SCD") in lef.pin_directions}
    chain_plan = tcl_list(settings["SCAN_CHAINS"])
    expected = {}
    for port, first, count in zip(chain_plan[0::3], chain_plan[1::3], chain_plan[2::3]):
        for index in range(int(first), int(first) + int(count)):
            expected[index] = port
    scan_in = settings["SCAN_IN_PORT"]
    scan_out = settings["SCAN_OUT_PORT"]
    first_stage = settings["SCAN_SYNC_FIRST_STAGE"]
    faults = []
    chained = {}
    lengths = []
    for index, port in sorted(expected.items()):
        start = f"{scan_in}[{index}]"
        end = f"{scan_out}[{index}]"
        if start not in layout.pins or end not in layout.pins:
            faults.append(f"chain {index}: no port {start} or {end}")
            continue
        net = layout.pins[start]["net"]
        members = []
        inverted = 0
        while True:
            successors = netlist.scan_successors(net) if net else []
            cells = [entry for entry in successors if entry[0] != "PIN"]
            ports = [entry for entry in successors if entry[0] == "PIN" and entry[1] == end]
            if ports and not cells:
                inverted = ports[0][2]
                break
            if len(cells) != 1:
                faults.append(f"chain {index}: after {len(members)} flops the scan path reaches {len(cells)} scan inputs")
                break
            instance = cells[0][0]
            if instance in chained or instance in members:
                faults.append(f"chain {index}: {instance} is stitched twice")
                break
            members.append(instance)
            net = netlist.pin_net.get((instance, "Q"))
        for member in members:
            chained[member] = index
        lengths.append(len(members))
        if inverted:
            faults.append(f"chain {index}: scan_out is inverted")
        if not members:
            faults.append(f"chain {index}: holds no flop")
            continue
        clocks = {netlist.clock_port(member) for member in members}
        if clocks != {port}:
            faults.append(f"chain {index}: clocks {sorted(str(clock) for clock in clocks)}, planned {port}")
        if fnmatch.fnmatchcase(members[-1], first_stage):
            faults.append(f"chain {index}: ends on the synchronizer first stage {members[-1]}")
    loose = sorted(flops - set(chained))
    spares = []
    if spare_pattern:
        spares = [name for name in loose if fnmatch.fnmatchcase(name, spare_pattern)]
        loose = [name for name in loose if name not in spares]
        faults += [f"spare {name} is in chain {chained[name]}" for name in sorted(chained)
                   if fnmatch.fnmatchcase(name, spare_pattern)]
    if loose:
        faults.append(f"{len(loose)} flops are in no chain, such as {loose[0]}")
    unexpected = [name for name in layout.pins if name.startswith(scan_out + "[") and int(name[len(scan_out) + 1:-1]) not in expected]
    if unexpected:
        faults.append(f"ports {unexpected} have no planned chain")
    detail = f"{len(expected)} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops, {len(chained)} of {len(flops)} flops"
    if spare_pattern:
        detail += f", {len(spares)} spare flops ({spare_pattern}) outside the chains"
    checker.result("scan chains", faults, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--spare-pattern", help="flops of this name pattern must stand outside the chains")
    arguments = parser.parse_args()

    checker = Checker()
    settings = read_settings(arguments.settings)
    lef = load_lef(settings)
    with open(arguments.banned) as handle:
        banned = [line.strip() for line in handle if line.strip()]

    print(f"check_layout: reading {arguments.floorplan_def}")
    floorplan = Def(arguments.floorplan_def)
    check_utilization(checker, floorplan, lef, settings)

    print(f"check_layout: reading {arguments.placed_def}")
    placed = Def(arguments.placed_def)
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in placed.sections:
            checker.result(f"section {section}", [f"{arguments.placed_def} has no {section}"])
    check_macros(checker, placed, lef, settings)
    check_pins(checker, placed, settings)
    check_layers(checker, placed, lef, settings)
    check_chains(checker, placed, lef, settings, arguments.spare_pattern)
    check_banned(checker, placed, banned, settings)

    print(f"{checker.passed} passed, {checker.failed} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
