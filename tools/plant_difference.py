#!/usr/bin/env python3
"""Plant a difference in a netlist for the equivalence job's bad case"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: plant_difference.py NETLIST OUTPUT")
    text = open(sys.argv[1]).read()

    # Swap the data inputs of ring_out_data[0] and [1]
    # A frame that passes the node shows the swap one ring_clk tick later, so
    # the job must find it within a few ticks of the reset.
    registers = []
    for bit in (0, 1):
        pattern = re.compile(r"(\\u_ring\.ring_out_data\[" + str(bit) + r"\]\S*\s*\((?:[^;]*?))\.D\(([^)]*)\)", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"plant_difference: no register ring_out_data[{bit}] in {sys.argv[1]}")
        registers.append(match)
    first, second = registers
    if first.start() > second.start():
        first, second = second, first
    swapped = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)]
               + first.group(2) + text[second.end(2):])
    if swapped == text:
        sys.exit("plant_difference: the two registers share one input")
    open(sys.argv[2], "w").write(swapped)
    print(f"plant_difference: swapped the inputs of ring_out_data[0] and [1] into {sys.argv[2]}")


if __name__ == "__main__":
    main()
