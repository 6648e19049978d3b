#!/usr/bin/env python3
import argparse
import re
import sys

GATE = "rpt_tvalid_reset_gate"
BUFFER = "BUFx2_ASAP7_75t_R"


def edit_netlist(text):
    pattern = re.compile(r"^( *)(\S+) " + GATE + r" \((.*?)\);", re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        raise SystemExit(f"{len(found)} instances named {GATE} in the netlist")
    indent, cell, pins = found[0]
    nets = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
    if set(nets) != {"A", "B", "Y"}:
        raise SystemExit(f"{GATE} ({cell}) has pins {sorted(nets)}, expected A, B and Y")
    replacement = f"{indent}{BUFFER} {GATE} (.A({nets['A']}),\n{indent}   .Y({nets['Y']}));"
    print(f"{GATE}: {cell} with A={nets['A']} B={nets['B']} becomes {BUFFER} from {nets['A']}")
    return pattern.sub(lambda match: replacement, text, count=1)


def edit_sdf(text):
    # The gate's own cell entry: new cell type, and no arc from B.
    cell = re.compile(r'\(CELLTYPE "[^"]*"\)(\s*\(INSTANCE ' + GATE + r'\).*?\n \))', re.S)
    found = cell.findall(text)
    if len(found) != 1:
        raise SystemExit(f"{len(found)} SDF cells for {GATE}")
    body = found[0]
    arcs = re.findall(r"\(IOPATH (\w+) Y", body)
    if sorted(arcs) != ["A", "B"]:
        raise SystemExit(f"SDF arcs of {GATE} from {arcs}, expected A and B")
    body = re.sub(r"\n *\(IOPATH B Y [^\n]*", "", body)
    text = cell.sub(lambda match: f'(CELLTYPE "{BUFFER}")' + body, text, count=1)

    # The wire from the rst_n branch to the old B pin.
    wire = re.compile(r"\n *\(INTERCONNECT \S+ " + GATE + r"/B [^\n]*")
    if len(wire.findall(text)) != 1:
        raise SystemExit(f"{len(wire.findall(text))} SDF wires into {GATE}/B")
    return wire.sub("", text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("out_netlist")
    parser.add_argument("out_sdf")
    args = parser.parse_args()
    with open(args.out_netlist, "w") as out:
        out.write(edit_netlist(open(args.netlist).read()))
    with open(args.out_sdf, "w") as out:
        out.write(edit_sdf(open(args.sdf).read()))


if __name__ == "__main__":
    sys.exit(main())
