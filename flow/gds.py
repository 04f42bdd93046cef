#!/usr/bin/env python3
"""GDS merge"""

import argparse
import os
import sys

import klayout.db as db

# Metal layers of the kit's stream map: drawing, pin and label datatypes
METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWING = 0
PIN = 2
LABEL = 25


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Load the cell and macro layouts that replace the LEF views
    libraries = []
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        print(f"gds: read {library.cells()} cells from {path}")

    # Read the routed DEF, taking every cell's layout from the libraries
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.abspath(arguments.map)
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")
    print(f"gds: read {arguments.def_file}, top cell {top.name}, dbu {layout.dbu}")

    # Every instantiated cell must have come from a layout, not from its LEF
    instantiated = {layout.cell(index).name for index in top.each_child_cell()}
    empty = sorted(name for name in instantiated if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}")
    print(f"gds: {len(instantiated)} cells placed, each with its layout")

    # Copy the top's pin shapes to the drawing datatype
    # The decks connect wires on the drawing datatype only, and read the pin
    # datatype with its label for the ports.
    copied = 0
    labels = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        pins = db.Region(top.shapes(pin_layer))
        missing = pins - db.Region(top.shapes(drawing_layer))
        top.shapes(drawing_layer).insert(missing)
        copied += missing.count()
        label_layer = layout.find_layer(number, LABEL)
        if label_layer is not None:
            labels += top.shapes(label_layer).size()
    print(f"gds: copied {copied} pin shapes to the drawing datatype, {labels} labels in the top cell")

    # Drop the cells that nothing uses, then write
    layout.cleanup()
    layout.write(arguments.output)
    print(f"gds: wrote {arguments.output}")


if __name__ == "__main__":
    main()
