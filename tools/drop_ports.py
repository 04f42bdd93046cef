#!/usr/bin/env python3
# Netlist copy without some output ports

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST COPY TOP [PORT...]")
    source, target, top = sys.argv[1:4]
    ports = set(sys.argv[4:])
    text = open(source).read()

    # Find the top module's header
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Turn each dropped port's declaration into a wire
    body_start = header.start(1) + len(", ".join(kept))
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        output = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;[ \t]*\n", re.M)
        wire = re.compile(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        replacement = "" if wire.search(body) else r"\1wire \2" + port + ";\n"
        body, count = output.subn(replacement, body)
        if count != 1:
            sys.exit(f"drop_ports: found {count} output declarations of {port}")
    text = text[:body_start] + body + text[body_end:]

    open(target, "w").write(text)
    print(f"drop_ports: {target} without {' '.join(sorted(ports))}")


if __name__ == "__main__":
    main()
