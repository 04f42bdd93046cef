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


def top_level_split(text, separator):
    parts = []
    depth = 0
    start = 0
    for position, character in enumerate(text):
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif character == separator and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return parts


def unwrap(text):
    while text.startswith("(") and text.endswith(")"):
        depth = 0
        for position, character in enumerate(text):
            depth += {"(": 1, ")": -1}.get(character, 0)
            if depth == 0 and position < len(text) - 1:
                return text
        text = text[1:-1]
    return text


def is_and_or_invert(function, input_names):
    match = re.fullmatch(r"!\((.*)\)", function.replace(" ", ""))
    if not match:
        return False
    terms = [unwrap(term) for term in top_level_split(match.group(1), "+")]
    if len(terms) < 2:
        return False
    products = [term.split("*") for term in terms]
    if any(not re.fullmatch(r"\w+", literal) for term in products for literal in term):
        return False
    if not any(len(term) >= 2 for term in products):
        return False
    used = [literal for term in products for literal in term]
    return sorted(used) == sorted(input_names)


def drive_strength(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


def find_banned(library, report=print):
    """Return (cell, reason) pairs, delay cells first, each sorted by name"""
    banned = []

    # Find delay cells by their delay against the fastest buffer
    delays = buffer_delays(library)
    if not delays:
        raise ValueError("no buffer-function cell found")
    fastest_name = min(delays, key=delays.get)
    fastest = delays[fastest_name]
    report(f"fastest buffer {fastest_name}, {fastest:.4f} ns at the smallest slew and load")
    for name in sorted(delays):
        ratio = delays[name] / fastest
        if ratio > DELAY_RATIO:
            banned.append((name, f"delay cell: buffer function with one input, {delays[name]:.4f} ns, "
                                 f"{ratio:.2f} x the fastest buffer (over {DELAY_RATIO:g} x)"))
        else:
            report(f"kept {name}: buffer, {ratio:.2f} x the fastest buffer")

    # Find drive-1 AND-OR-INVERT cells of five or more inputs
    aoi_cells = []
    for cell in library.children("cell"):
        outputs = pins(cell, "output")
        inputs = [pin.name for pin in pins(cell, "input")]
        if len(outputs) != 1:
            continue
        function = outputs[0].attributes.get("function", "")
        if not is_and_or_invert(function, inputs):
            continue
        drive = drive_strength(cell.name)
        if drive == 1 and len(inputs) >= AOI_MIN_INPUTS:
            aoi_cells.append((cell.name, f"AND-OR-INVERT of {len(inputs)} inputs, Y = {function}, drive 1"))
        else:
            report(f"kept {cell.name}: AND-OR-INVERT of {len(inputs)} inputs, drive {drive}")
    banned.extend(sorted(aoi_cells))

    if not any(reason.startswith("delay") for _, reason in banned):
        raise ValueError("no delay cell found")
    if not aoi_cells:
        raise ValueError("no AND-OR-INVERT cell of five or more inputs found")
    return banned


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, action="append", help="one file per corner")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Derive the list at every corner, which must agree
    found = None
    for path in arguments.liberty:
        print(f"banned_cells: reading {path}")
        try:
            banned = find_banned(liberty.parse(path), lambda text: print(f"banned_cells: {text}"))
        except ValueError as error:
            sys.exit(f"banned_cells: {path}: {error}")
        for name, reason in banned:
            print(f"banned_cells: banned {name}: {reason}")
        names = [name for name, _ in banned]
        if found is not None and names != found:
            sys.exit(f"banned_cells: {path} gives {' '.join(names)}, the corners before it {' '.join(found)}")
        found = names

    with open(arguments.output, "w") as handle:
        handle.write("".join(f"{name}\n" for name in found))
    print(f"banned_cells: wrote {len(found)} cells to {arguments.output}")


if __name__ == "__main__":
    main()
