#!/usr/bin/env python3
"""Scan shift set-up"""

import argparse
import re
import shutil
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$")
MODULE_HEAD = re.compile(r"^\s*module\s+(\w+)")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\b\s*(?:\[[^\]]*\]\s*)?([^;]*);")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
BUS_PORT = re.compile(r"^\s*(input|output)\s*\[(\d+):0\]\s*(\w+)\s*;", re.M)
PASS_CELLS = re.compile(r"^sg13g2_(buf_|dlygate4sd[0-9]_|inv_)")


def fail(message):
    print(f"scan_setup: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line.strip())
        if not match:
            fail(f"{path}:{number}: cannot read '{line}'")
        index, clock, length = int(match[1]), match[2], int(match[3])
        if index in chains:
            fail(f"{path}: chain {index} is listed twice")
        chains[index] = (clock, length)
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to N-1: {sorted(chains)}")
    return chains


def read_directions(paths):
    directions = {}
    for path in paths:
        module = None
        for line in Path(path).read_text(errors="replace").splitlines():
            head = MODULE_HEAD.match(line)
            if head:
                module = head[1]
                directions[module] = {}
                continue
            port = PORT_LINE.match(line)
            if module and port:
                for name in port[2].split(","):
                    directions[module][name.strip()] = port[1]
    return directions


def read_netlist(text):
    instances = {}
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match[1] in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match[3])}
        instances[match[2].strip()] = (match[1], pins)
    return instances


def trace_chain(instances, directions, index):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "output" and net:
                drivers[net] = (name, cell, pin)

    # Walk back from scan_out through buffers and inverters to each flop's Q
    order = []
    net = f"scan_out[{index}]"
    scan_in = f"scan_in[{index}]"
    while True:
        inverted = False
        while net in drivers and PASS_CELLS.match(drivers[net][1]):
            name, cell, _ = drivers[net]
            inputs = [n for p, n in instances[name][1].items() if directions[cell].get(p) == "input"]
            if len(inputs) != 1:
                fail(f"buffer {name} on chain {index} has {len(inputs)} inputs")
            inverted ^= cell.startswith("sg13g2_inv_")
            net = inputs[0]
        if inverted:
            print(f"scan_setup: chain {index} inverts the hop into {order[-1] if order else 'scan_out'}")
        if net == scan_in:
            break
        if net not in drivers:
            fail(f"chain {index}: net {net} has no driver")
        name, cell, pin = drivers[net]
        if pin != "Q" or "SCD" not in instances[name][1]:
            fail(f"chain {index}: net {net} is driven by {cell} {name}, not a scan flop")
        if name in order:
            fail(f"chain {index} loops at {name}")
        order.append(name)
        net = instances[name][1]["SCD"]
    order.reverse()
    return order


def cut_hop(text, instances, directions, index):
    order = trace_chain(instances, directions, index)
    if len(order) < 3:
        fail(f"chain {index} is too short to cut")
    middle = len(order) // 2
    victim, skipped = order[middle], order[middle - 1]
    old_net = instances[victim][1]["SCD"]
    new_net = instances[skipped][1]["SCD"]

    # Rewire the victim's SCD in its own instance statement only
    start = text.index(f"{instances[victim][0]} {victim} ")
    end = text.index(";", start)
    statement = text[start:end]
    pattern = re.compile(r"\.SCD\(\s*" + re.escape(old_net.strip()) + r"\s*\)")
    # An escaped name ends at white space
    if new_net.startswith("\\"):
        new_net += " "
    rewired, count = pattern.subn(lambda _: f".SCD({new_net})", statement)
    if count != 1:
        fail(f"cannot find the SCD pin of {victim}")
    print(f"scan_setup: chain {index} traced with {len(order)} flops")
    print(f"scan_setup: cut chain {index} at flop {middle}, {victim} now takes the scan input of {skipped}")
    return text[:start] + rewired + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", action="append", default=[], help="cell models, for pin directions")
    parser.add_argument("--output", required=True, help="folder for the netlist copy and the arguments")
    parser.add_argument("--cut", type=int, help="rewire one scan hop of this chain")
    args = parser.parse_args()

    for path in [args.chains, args.netlist] + args.cells:
        if not Path(path).is_file():
            fail(f"no file {path}")
    chains = read_chains(args.chains)
    text = Path(args.netlist).read_text()
    print(f"scan_setup: {len(chains)} chains in {args.chains}, netlist {args.netlist}")

    # Check the ports and that every scan flop is counted in a chain
    widths = {name: int(msb) + 1 for _, msb, name in BUS_PORT.findall(text)}
    for port in ("scan_in", "scan_out"):
        if widths.get(port) != len(chains):
            fail(f"{port} has {widths.get(port)} bits in the netlist, {len(chains)} chains in the report")
    instances = read_netlist(text)
    flops = sum(1 for _, pins in instances.values() if "SCD" in pins)
    chained = sum(length for _, length in chains.values())
    print(f"scan_setup: {len(instances)} instances, {flops} scan flops, {chained} in the chains")
    if flops != chained:
        fail(f"{flops} scan flops in the netlist but {chained} in the chain report")

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    netlist = output / "kangaroo_bre.v"
    if args.cut is None:
        shutil.copyfile(args.netlist, netlist)
    else:
        if args.cut not in chains:
            fail(f"no chain {args.cut} to cut")
        directions = read_directions(args.cells)
        netlist.write_text(cut_hop(text, instances, directions, args.cut))

    shutil.copyfile(args.chains, output / "scan_chains.txt")

    # Pass each chain's length to the testbench
    lines = [f"+chains={len(chains)}"]
    for index, (clock, length) in sorted(chains.items()):
        lines.append(f"+chain{index}_length={length}")
        print(f"scan_setup: chain {index} on {clock}, {length} flops")
    (output / "chains.args").write_text("\n".join(lines) + "\n")
    print(f"scan_setup: wrote {netlist}, {output / 'scan_chains.txt'} and {output / 'chains.args'}")


if __name__ == "__main__":
    main()
