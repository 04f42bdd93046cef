#!/usr/bin/env python3
"""Banned cells of the kit update"""

import argparse
import re
import sys

import liberty

DELAY_RATIO = 2.0
AOI_MIN_INPUTS = 5


def pins(cell, direction):
    return [pin for pin in cell.children("pin") if pin.attributes.get("direction") == direction]


def intrinsic_delay(pin):
    delays = []
    for timing in pin.children("timing"):
        for table in ("cell_rise", "cell_fall"):
            for group in timing.children(table):
                delays.append(liberty.first_value(group.complex["values"][0]))
    if not delays:
        raise ValueError(f"pin {pin.name} has no delay table")
    return sum(delays) / len(delays)


def buffer_delays(library):
    delays = {}
    for cell in library.children("cell"):
        outputs = pins(cell, "output")
        inputs = pins(cell, "input")
        if len(outputs) == 1 and len(inputs) == 1 and outputs[0].attributes.get("function") == inputs[0].name:
            delays[cell.name] = intrinsic_delay(outputs[0])
    return delays


def is_and_or_invert(function, input_names):
    match = re.fullmatch(r"!\((.*)\)", function.replace(" ", ""))
    if not match:
        return False
    terms = [term.strip("()") for term in match.group(1).split("+")]
    if len(terms) < 2 or "!" in match.group(1):
        return False
    literals = [term.split("*") for term in terms]
    if not any(len(term) >= 2 for term in literals):
        return False
    used = {literal for term in literals for literal in term}
    return used == set(input_names)


def drive_strength(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    print(f"banned_cells: reading {arguments.liberty}")
    library = liberty.parse(arguments.liberty)

    # Find delay cells by their delay against the fastest buffer
    delays = buffer_delays(library)
    if not delays:
        sys.exit("banned_cells: no buffer-function cell found")
    fastest = min(delays.values())
    delay_cells = sorted(name for name, delay in delays.items() if delay > DELAY_RATIO * fastest)
    print(f"banned_cells: fastest buffer {fastest:.3f} ns, delay cells {' '.join(delay_cells) or 'none'}")

    # Find drive-1 AND-OR-INVERT cells of five or more inputs
    aoi_cells = []
    for cell in library.children("cell"):
        outputs = pins(cell, "output")
        inputs = [pin.name for pin in pins(cell, "input")]
        if len(outputs) != 1 or len(inputs) < AOI_MIN_INPUTS:
            continue
        if drive_strength(cell.name) == 1 and is_and_or_invert(outputs[0].attributes.get("function", ""), inputs):
            aoi_cells.append(cell.name)
    aoi_cells.sort()
    print(f"banned_cells: AND-OR-INVERT cells {' '.join(aoi_cells) or 'none'}")

    if not delay_cells or not aoi_cells:
        sys.exit("banned_cells: a class of banned cells came out empty")
    with open(arguments.output, "w") as handle:
        handle.write("".join(f"{name}\n" for name in delay_cells + aoi_cells))
    print(f"banned_cells: wrote {len(delay_cells) + len(aoi_cells)} cells to {arguments.output}")


if __name__ == "__main__":
    main()
