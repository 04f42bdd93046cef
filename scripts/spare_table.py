#!/usr/bin/env python3
"""Revision 1 cell table"""

import argparse
import os
import sys

from check_spares import GROUP, PREFIX, Layout, cell_classes, check_tiles, expected_names
from layout_files import Lef, read_settings, tcl_list

REVISION_BITS = 4
REVISION_MUX = "sg13g2_mux2_1"
# Each level: master, output pin, value driven
TIE_LEVELS = {
    "hi": ("sg13g2_tiehi", "L_HI", 1),
    "lo": ("sg13g2_tielo", "L_LO", 0),
}


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def box_of(layout, names):
    """Bounding box in um of the named cells."""
    boxes = []
    for name in names:
        entry = layout.layout.components[name]
        width, height = layout.lef.sizes[entry["master"]]
        x, y = entry["location"]
        boxes.append((x, y, x + width, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def place(box):
    return f"{(box[0] + box[2]) / 2:.1f}, {(box[1] + box[3]) / 2:.1f}"


def spare_rows(layout, qualifying, faults):
    """One row per expected group, with every missing tile or cell noted in faults."""
    components = layout.layout.components
    rows = []
    for key in sorted(qualifying, key=lambda key: (key[1], key[0])):
        prefix = f"{PREFIX}{key[0]:02d}_{key[1]:02d}"
        cells, ties = expected_names(prefix)
        wanted = {**cells, **ties}
        present = [name for name in wanted if name in components and components[name]["location"] is not None]
        if not present:
            faults.append(f"tile {key[0]:02d}_{key[1]:02d} needs a group and holds none ({prefix}_*)")
            continue
        for name in sorted(set(wanted) - set(present)):
            faults.append(f"{name} ({wanted[name]}) is missing or unplaced")
        for name in present:
            if components[name]["master"] != wanted[name]:
                faults.append(f"{name} is {components[name]['master']}, not {wanted[name]}")

        # Count the kinds present, in the order of a group
        counts = []
        for kind in GROUP:
            found = sum(1 for name in present if name in cells and
                        (name.endswith("_flop") if kind == "flop" else name.split("_")[-2] == kind))
            if found:
                counts.append(kind if found == 1 else f"{found} {kind}")
        tie_count = sum(1 for name in present if name in ties)
        counts.append(f"{tie_count} tielo")
        rows.append([f"``{prefix}``", f"{key[0]}, {key[1]}", place(box_of(layout, present)), ", ".join(counts)])
    extra = sorted({name[:len(PREFIX) + 5] for name in components if name.startswith(PREFIX)}
                   - {f"{PREFIX}{key[0]:02d}_{key[1]:02d}" for key in qualifying})
    for prefix in extra:
        faults.append(f"group {prefix} stands in a tile that needs none")
    return rows


def revision_rows(layout, faults):
    """Two rows per revision bit, the tie cell in use and the open one beside it."""
    components = layout.layout.components
    nets = layout.layout.nets
    rows = []
    value = 0
    for bit in range(REVISION_BITS):
        mux = f"rev1_ring_out_data_{bit}"
        if mux not in components:
            faults.append(f"{mux} ({REVISION_MUX}) is missing")
            continue
        if components[mux]["master"] != REVISION_MUX:
            faults.append(f"{mux} is {components[mux]['master']}, not {REVISION_MUX}")
        mux_net = layout.pin_net.get((mux, "A1"))
        ties = {}
        for level, (master, output, _) in TIE_LEVELS.items():
            name = f"u_ring.revision_bit{bit}_{level}"
            if name not in components or components[name]["location"] is None:
                faults.append(f"{name} ({master}) is missing or unplaced")
            elif components[name]["master"] != master:
                faults.append(f"{name} is {components[name]['master']}, not {master}")
            else:
                ties[level] = (name, layout.pin_net.get((name, output)))
        if len(ties) != len(TIE_LEVELS):
            continue
        driving = [level for level, (_, net) in ties.items() if net is not None and net == mux_net]
        if len(driving) != 1:
            faults.append(f"{mux}/A1 is on {mux_net or 'no net'}, driven by neither tie cell of bit {bit}")
            continue
        level = driving[0]
        other = "lo" if level == "hi" else "hi"
        loads = [f"{instance}/{pin}" for instance, pin in nets[mux_net]
                 if (instance, pin) not in ((ties[level][0], TIE_LEVELS[level][1]), (mux, "A1"))]
        if loads:
            faults.append(f"net {mux_net} of bit {bit} also reaches {' '.join(loads)}")
        if ties[other][1] is not None:
            faults.append(f"{ties[other][0]} drives net {ties[other][1]}, not left open")
        value |= TIE_LEVELS[level][2] << bit
        for row_level in ("hi", "lo"):
            name = ties[row_level][0]
            driven = TIE_LEVELS[row_level][2]
            if row_level == level:
                wire = f"``{mux_net}`` to ``{mux}/A1``"
                change = f"none, bit {bit} reads {driven}"
            else:
                wire = "open"
                change = (f"move the ``{mux}/A1`` wire from ``{ties[level][0]}`` to this cell, "
                          f"so that bit {bit} reads {driven}")
            rows.append([f"``{name}``", str(driven), place(box_of(layout, [name])), wire, change])
    return rows, value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile", type=float, required=True, help="tile edge in um")
    parser.add_argument("--logic-min", type=float, required=True, help="least logic area in um2 of a tile with a group")
    parser.add_argument("--run", required=True, help="run that made the DEF, named in the table's header")
    parser.add_argument("--target", required=True, help="make target named in the table's header")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the views and the layout
    settings = read_settings(arguments.settings)
    lef = Lef()
    paths = [settings["TECH_LEF"], settings["SC_LEF"]]
    paths += [f"{settings['SRAM_DIR']}/lef/{master}.lef" for master in tcl_list(settings["MACRO_MASTERS"])]
    for path in paths:
        print(f"spare_table: reading {path}")
        lef.read(path)
    margins = [float(value) for value in tcl_list(settings["CORE_MARGIN"])]
    layout = Layout(arguments.def_file, lef, cell_classes(paths[1:]), margins, arguments.tile)
    for section in ("COMPONENTS", "NETS"):
        if section not in layout.layout.sections:
            print(f"spare_table: FAIL {arguments.def_file} has no {section} section")
            return 1

    # Collect the rows, noting every expected cell that is not there
    faults = []
    qualifying = check_tiles(None, layout, arguments.logic_min)
    groups = spare_rows(layout, qualifying, faults)
    print(f"spare_table: {len(groups)} spare groups in {len(qualifying)} tiles that need one")
    revision, value = revision_rows(layout, faults)
    print(f"spare_table: {len(revision)} revision tie cells, REVISION bits 3:0 read {value}")
    if faults:
        for fault in faults:
            print(f"spare_table: FAIL {fault}")
        print(f"spare_table: {len(faults)} faults, {arguments.output} not written")
        return 1

    # Write the tables
    source = os.path.relpath(arguments.def_file)
    lines = [
        f".. Generated by make {arguments.target} (scripts/spare_table.py) from {source},",
        f".. the routed layout of revision 1 from run {arguments.run}; do not edit.",
        "",
    ]
    lines += list_table(
        f"Spare groups, one in each {arguments.tile:g} um tile (counted from the core's lower left corner) "
        f"with at least {arguments.logic_min:g} um2 of logic",
        ["Group", "Tile (column, row)", "Centre (x, y in um)", "Cells"], groups)
    lines += list_table(
        f"Revision tie cells, REVISION bits 3:0 reading {value}",
        ["Cell", "Value", "Centre (x, y in um)", "Net and pin", "Metal change"], revision)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"spare_table: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
