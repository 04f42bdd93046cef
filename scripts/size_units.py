#!/usr/bin/env python3
"""Cells by unit"""

import argparse
import re
import sys
from collections import Counter

from liberty import parse

# Instance paths of each unit, the longest match wins
# The top level has no logic of its own. Cells that synthesis leaves there were
# moved out of the modules while it optimized across their borders.
UNITS = [
    ("Edge stepper and sorter", ["u_stepper"]),
    ("Span queue", ["u_span"]),
    ("Level table", ["u_span.u_level_table", "u_span.u_level_priority"]),
    ("Compositor", ["u_compositor"]),
    ("Edge and image intake", ["u_intake", "u_image_fifo"]),
    ("Line writer and ring node", ["u_writer", "u_ring", "u_regs"]),
    ("Synchronizers", ["u_core_reset", "u_ring_reset", "u_sync_request", "u_sync_ring_alive",
                       "u_sync_core_ready_seen", "u_sync_acknowledge", "u_sync_core_ready"]),
    ("Top level", [""]),
]

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({NAME})\s*(?:#\s*\(.*?\)\s*)?({NAME})\s*(?:\[[^\]]*\]\s*)?\(", re.S)


def strip_name(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    modules = {}
    for match in re.finditer(rf"\bmodule\s+({NAME})(.*?)\bendmodule\b", text, re.S):
        name = strip_name(match.group(1))
        body = match.group(2)
        header_end = body.find(";")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            if not statement.strip():
                continue
            first = statement.split(None, 1)[0]
            if first in KEYWORDS:
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise SystemExit(f"size_units: cannot read statement in module {name}: {statement.strip()[:80]}")
            instances.append((strip_name(found.group(1)), strip_name(found.group(2))))
        modules[name] = instances
    if not modules:
        raise SystemExit(f"size_units: no module in {path}")
    return modules


def cell_kinds(liberty_paths):
    kinds = {}
    for path in liberty_paths:
        library = parse(path)
        for cell in library.children("cell"):
            pins = cell.children("pin")
            inputs = [pin.name for pin in pins if pin.attributes.get("direction") == "input"]
            outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
            if cell.children("ff") or cell.children("ff_bank"):
                kind = "register"
            elif cell.children("latch") or cell.children("clock_gating_integrated_cell") \
                    or cell.attributes.get("clock_gating_integrated_cell"):
                kind = "latch"
            elif len(inputs) == 1 and len(outputs) == 1 \
                    and outputs[0].attributes.get("function", "").strip() == inputs[0]:
                kind = "buffer"
            elif cell.attributes.get("is_macro_cell") == "true" or cell.attributes.get("is_memory_cell") == "true" \
                    or cell.children("memory"):
                kind = "macro"
            else:
                kind = "logic"
            kinds[cell.name] = kind
    return kinds


def expand(modules, kinds, top):
    cells = []
    stack = [(top, "")]
    while stack:
        module, path = stack.pop()
        for master, instance in modules[module]:
            full = f"{path}.{instance}" if path else instance
            if master in modules:
                stack.append((master, full))
            elif master in kinds:
                cells.append((path, master, kinds[master]))
            else:
                raise SystemExit(f"size_units: {full} is a {master}, which neither the netlist nor the Liberty defines")
    return cells


def unit_of(path):
    best = None
    for unit, prefixes in UNITS:
        for prefix in prefixes:
            if prefix == "" or path == prefix or path.startswith(prefix + "."):
                if best is None or len(prefix) > len(best[1]):
                    best = (unit, prefix)
    return best[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--flat", help="flat netlist of the same RTL, compared by cell type")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    print(f"size_units: reading {arguments.netlist}")
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"size_units: no module {arguments.top} in {arguments.netlist}")
    kinds = cell_kinds(arguments.liberty)
    cells = expand(modules, kinds, arguments.top)
    print(f"size_units: {len(modules)} modules, {len(cells)} cells")

    # Sort cells into units, with every buffer in a row of its own
    standard = Counter()
    registers = Counter()
    buffers = Counter()
    macros = 0
    for path, master, kind in cells:
        if kind == "macro":
            macros += 1
            continue
        unit = unit_of(path)
        if kind == "buffer":
            buffers[unit] += 1
            continue
        standard[unit] += 1
        if kind == "register":
            registers[unit] += 1

    lines = [f"{'unit':28} {'cells':>8} {'registers':>10}"]
    for unit, _ in UNITS:
        lines.append(f"{unit:28} {standard[unit]:8d} {registers[unit]:10d}")
    lines.append(f"{'Synthesis buffers':28} {sum(buffers.values()):8d} {0:10d}")
    total = sum(standard.values()) + sum(buffers.values())
    lines.append(f"{'Total':28} {total:8d} {sum(registers.values()):10d}")
    lines.append(f"macros {macros}")

    # Compare cell types with the flat netlist
    if arguments.flat:
        flat_modules = read_netlist(arguments.flat)
        if arguments.top not in flat_modules:
            raise SystemExit(f"size_units: no module {arguments.top} in {arguments.flat}")
        flat = Counter(master for _, master, kind in expand(flat_modules, kinds, arguments.top) if kind != "macro")
        here = Counter(master for _, master, kind in cells if kind != "macro")
        flat_buffers = sum(count for master, count in flat.items() if kinds[master] == "buffer")
        lines.append(f"flat {sum(flat.values())} cells, {flat_buffers} buffers")
        differences = sorted(master for master in set(flat) | set(here) if flat[master] != here[master])
        for master in differences:
            lines.append(f"differs {master} {kinds[master]} flat {flat[master]} here {here[master]}")
        if all(kinds[master] == "buffer" for master in differences):
            lines.append(f"only buffers differ, so the units with the flat buffers add up to "
                         f"{sum(standard.values()) + flat_buffers}")
        else:
            lines.append("cells other than buffers differ, so the units do not add up to the flat netlist")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(report)
        print(f"size_units: wrote {arguments.output}")


if __name__ == "__main__":
    main()
