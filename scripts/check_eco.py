#!/usr/bin/env python3
"""ECO change check"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
DIE = re.compile(r"^DIEAREA\s+(.*);")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\(")


def read_def(path):
    """Return the components, the pin lines and the die of a DEF."""
    components = {}
    pins = {}
    die = None
    section = None
    pin_name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("END "):
                section = None
                continue
            match = DIE.match(line)
            if match:
                die = match.group(1).strip()
                continue
            if section == "components" and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"check_eco: unparsed component line in {path}: {line.strip()}")
                name, master, _, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
            elif section == "pins":
                match = PIN_START.match(line)
                if match:
                    pin_name = match.group(1)
                    pins[pin_name] = []
                elif pin_name is not None:
                    pins[pin_name].append(line.strip())
    if die is None or not components or not pins:
        sys.exit(f"check_eco: {path} has no die, components or pins")
    return components, pins, die


def netlist_cells(path):
    """Return the cell type of each instance of a flat Verilog netlist."""
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                cells[match.group(2)] = match.group(1)
    if not cells:
        sys.exit(f"check_eco: no instances found in {path}")
    return cells


def is_fill(master):
    return master.startswith("sg13g2_fill_") or master.startswith("sg13g2_decap_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--eco-netlist", required=True)
    parser.add_argument("--banned", required=True, help="banned cells, one per line")
    parser.add_argument("--budget-pct", type=float, default=8.0)
    parser.add_argument("--start-def", help="an earlier ECO's layout that this one starts from; the changes of "
                        "both count against the frozen layout's budget, and no cell of the start may move")
    parser.add_argument("--patch-budget", type=int, help="changes allowed in this ECO outside the spare cells")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, counted apart from the patch")
    arguments = parser.parse_args()
    if (arguments.patch_budget is None) != (arguments.spare_prefix is None) or \
            (arguments.patch_budget is not None and arguments.start_def is None):
        sys.exit("check_eco: --patch-budget and --spare-prefix go together, with --start-def")

    with open(arguments.banned) as handle:
        banned = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if not banned:
        sys.exit("check_eco: the banned list is empty")
    print(f"check_eco: banned cells {' '.join(sorted(banned))}")

    frozen, frozen_pins, frozen_die = read_def(arguments.frozen_def)
    eco, eco_pins, eco_die = read_def(arguments.eco_def)
    failures = []

    # Compare the standard cells, fill left out
    def standard_cells(components):
        return {name: state for name, state in components.items()
                if state[0].startswith("sg13g2_") and not is_fill(state[0])}

    def changed(before, after, label):
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        kept = set(before) & set(after)
        resized = sorted(name for name in kept if before[name][0] != after[name][0])
        moved = sorted(name for name in kept if before[name][1:] != after[name][1:])
        held_moved = [name for name in moved if name not in resized]
        print(f"check_eco: {label}: added {len(added)}, removed {len(removed)}, resized {len(resized)}, "
              f"moved {len(moved)} ({len(held_moved)} of them not resized)")
        return added, removed, resized, moved, held_moved

    frozen_cells = standard_cells(frozen)
    eco_cells = standard_cells(eco)
    budget = int(len(frozen_cells) * arguments.budget_pct / 100.0)
    print(f"check_eco: frozen standard cells {len(frozen_cells)}, ECO {len(eco_cells)}")
    if arguments.start_def is None:
        added, removed, resized, moved, held_moved = changed(frozen_cells, eco_cells, "against the frozen layout")
        changes = len(added) + len(removed) + len(resized)
        if held_moved:
            failures.append(f"{len(held_moved)} unchanged cells moved, the first {held_moved[0]}")
    else:
        # Count the earlier ECO and this one, each against its own start
        start, start_pins, start_die = read_def(arguments.start_def)
        start_cells = standard_cells(start)
        print(f"check_eco: start standard cells {len(start_cells)}")
        earlier = changed(frozen_cells, start_cells, "earlier ECO against the frozen layout")
        earlier_changes = len(earlier[0]) + len(earlier[1]) + len(earlier[2])
        added, removed, resized, moved, held_moved = changed(start_cells, eco_cells, "this ECO against its start")
        this_changes = len(added) + len(removed) + len(resized)
        changes = earlier_changes + this_changes
        print(f"check_eco: changes {earlier_changes} earlier and {this_changes} in this ECO")
        if moved:
            failures.append(f"{len(moved)} cells of the start moved, the first {moved[0]}")
        if start_pins != eco_pins or start_die != eco_die:
            failures.append("the pins or the die differ from the start")
        if arguments.patch_budget is not None:
            spares = [name for name in added if name.startswith(arguments.spare_prefix)]
            patch = this_changes - len(spares)
            stray = [name for name in removed + resized if name.startswith(arguments.spare_prefix)]
            print(f"check_eco: this ECO: {len(spares)} spare cells and {patch} patch changes "
                  f"against a patch budget of {arguments.patch_budget}")
            if patch > arguments.patch_budget:
                failures.append(f"{patch} patch changes, over the patch budget of {arguments.patch_budget}")
            if stray:
                failures.append(f"{len(stray)} spare-named cells of the start were removed or resized")
    print(f"check_eco: changes {changes} against a budget of {budget} ({arguments.budget_pct:g} %)")
    if changes > budget:
        failures.append(f"{changes} changed instances, over the budget of {budget}")

    # Hold the macros, pins and outline
    frozen_macros = {name: state for name, state in frozen.items() if state[0].startswith("RM_IHPSG13")}
    eco_macros = {name: state for name, state in eco.items() if state[0].startswith("RM_IHPSG13")}
    if not frozen_macros:
        failures.append("the frozen layout has no SRAM")
    if frozen_macros != eco_macros:
        failures.append("the SRAMs differ in name, place or orientation")
    print(f"check_eco: {len(eco_macros)} SRAMs, {'unchanged' if frozen_macros == eco_macros else 'CHANGED'}")
    if frozen_pins != eco_pins:
        changed = sorted(name for name in set(frozen_pins) | set(eco_pins) if frozen_pins.get(name) != eco_pins.get(name))
        failures.append(f"{len(changed)} pins differ, the first {changed[0]}")
    print(f"check_eco: {len(eco_pins)} pins, {'unchanged' if frozen_pins == eco_pins else 'CHANGED'}")
    if frozen_die != eco_die:
        failures.append(f"the die changed from {frozen_die} to {eco_die}")
    print(f"check_eco: die {eco_die}")

    # Count the banned cells of the final netlist
    cells = netlist_cells(arguments.eco_netlist)
    found = {}
    for name, cell in cells.items():
        if cell in banned:
            found.setdefault(cell, []).append(name)
    for cell in sorted(banned):
        print(f"check_eco: netlist {cell} {len(found.get(cell, []))} instances")
    if found:
        total = sum(len(names) for names in found.values())
        failures.append(f"{total} banned instances in the netlist")

    for failure in failures:
        print(f"FAIL check_eco: {failure}")
    if failures:
        sys.exit(1)
    print("check_eco: PASS")


if __name__ == "__main__":
    main()
