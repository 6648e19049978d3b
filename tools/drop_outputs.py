#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports of its top turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]

    # PORT LIST
    for port in args.ports:
        if port not in names:
            sys.exit(f"drop_outputs: {args.top} has no port {port}")
        names.remove(port)
    port_list = ",\n    ".join(names)
    text = text[: header.start(1)] + port_list + text[header.end(1):]

    # DECLARATIONS
    # The port's nets stay as wires, so that the assigns and pins that name
    # them still read.
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: {port} of {args.top} is not declared as an output")

    with open(args.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
