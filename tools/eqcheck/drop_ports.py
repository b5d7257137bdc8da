#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top module turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"^module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"drop_ports: no module {arguments.top} in {arguments.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    if any(not re.fullmatch(r"[A-Za-z_]\w*", name) for name in names):
        sys.exit(f"drop_ports: cannot read the port list of {arguments.top}")

    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in arguments.port:
        if port not in names:
            sys.exit(f"drop_ports: {arguments.top} has no port {port}")
        names.remove(port)
        # the net stays, driven as before, but nothing outside sees it
        body, count = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2", body, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: {port} is declared {count} times as an output")

    ports = ",\n    ".join(names)
    result = text[:header.start()] + f"module {arguments.top}({ports});" + body + text[body_end:]
    open(arguments.output, "w").write(result)
    print(f"drop_ports: {', '.join(arguments.port)} of {arguments.top} made internal in {arguments.output}")


if __name__ == "__main__":
    main()
