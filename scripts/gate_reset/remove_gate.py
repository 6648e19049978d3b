#!/usr/bin/env python3
import argparse
import re
import sys

BUFFER = "BUFx2_ASAP7_75t_R"
INSTANCE = re.compile(r"^( *)(\S+) (\S+) \((.*?)\);", re.M | re.S)


def find_gate(text):
    """The AND cell between the report unit's valid and the rpt_tvalid pin."""
    cells = {}
    drivers = {}
    for indent, cell, name, pins in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        nets = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        cells[name] = (cell, nets)
        if "Y" in nets:
            drivers[nets["Y"]] = name

    def through_buffers(net):
        while net in drivers and cells[drivers[net]][0].startswith("BUF"):
            net = cells[drivers[net]][1]["A"]
        return net

    name = drivers.get(through_buffers("rpt_tvalid"))
    if name is None:
        raise SystemExit("no cell drives rpt_tvalid")
    cell, nets = cells[name]
    if not cell.startswith("AND2") or set(nets) != {"A", "B", "Y"}:
        raise SystemExit(f"rpt_tvalid comes from {name} ({cell}), not a two-input AND")
    reset_pins = [pin for pin in ("A", "B") if through_buffers(nets[pin]) == "rst_n"]
    if len(reset_pins) != 1:
        raise SystemExit(f"{name} ({cell}) has {len(reset_pins)} inputs from rst_n")
    return name, reset_pins[0]


def edit_netlist(text, gate, reset_pin):
    pattern = re.compile(r"^( *)(\S+) " + re.escape(gate) + r" \((.*?)\);", re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        raise SystemExit(f"{len(found)} instances named {gate} in the netlist")
    indent, cell, pins = found[0]
    nets = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
    valid_pin = "A" if reset_pin == "B" else "B"
    replacement = f"{indent}{BUFFER} {gate} (.A({nets[valid_pin]}),\n{indent}   .Y({nets['Y']}));"
    print(f"{gate}: {cell} with {valid_pin}={nets[valid_pin]} {reset_pin}={nets[reset_pin]} "
          f"becomes {BUFFER} from {nets[valid_pin]}")
    return pattern.sub(lambda match: replacement, text, count=1)


def edit_sdf(text, gate, reset_pin):
    # The gate's own cell entry: new cell type, and only the valid's arc, on
    # the buffer's pin A.
    instance = re.escape(gate.replace("\\", ""))
    valid_pin = "A" if reset_pin == "B" else "B"
    cell = re.compile(r'\(CELLTYPE "[^"]*"\)(\s*\(INSTANCE ' + instance + r'\).*?\n \))', re.S)
    found = cell.findall(text)
    if len(found) != 1:
        raise SystemExit(f"{len(found)} SDF cells for {gate}")
    body = found[0]
    arcs = re.findall(r"\(IOPATH (\w+) Y", body)
    if sorted(arcs) != ["A", "B"]:
        raise SystemExit(f"SDF arcs of {gate} from {arcs}, expected A and B")
    body = re.sub(r"\n *\(IOPATH " + reset_pin + r" Y [^\n]*", "", body)
    body = body.replace(f"(IOPATH {valid_pin} Y", "(IOPATH A Y")
    text = cell.sub(lambda match: f'(CELLTYPE "{BUFFER}")' + body, text, count=1)

    # The wire from the rst_n branch to the reset pin goes; the valid's wire
    # now ends on pin A.
    wire = re.compile(r"\n *\(INTERCONNECT \S+ " + instance + "/" + reset_pin + r" [^\n]*")
    if len(wire.findall(text)) != 1:
        raise SystemExit(f"{len(wire.findall(text))} SDF wires into {gate}/{reset_pin}")
    text = wire.sub("", text, count=1)
    valid_wire = re.compile(r"(\(INTERCONNECT \S+ " + instance + ")/" + valid_pin + " ")
    if len(valid_wire.findall(text)) != 1:
        raise SystemExit(f"{len(valid_wire.findall(text))} SDF wires into {gate}/{valid_pin}")
    return valid_wire.sub(lambda match: match.group(1) + "/A ", text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("out_netlist")
    parser.add_argument("out_sdf")
    args = parser.parse_args()
    netlist = open(args.netlist).read()
    gate, reset_pin = find_gate(netlist)
    with open(args.out_netlist, "w") as out:
        out.write(edit_netlist(netlist, gate, reset_pin))
    with open(args.out_sdf, "w") as out:
        out.write(edit_sdf(open(args.sdf).read(), gate, reset_pin))


if __name__ == "__main__":
    sys.exit(main())
