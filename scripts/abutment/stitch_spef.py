#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def read_block(path):
    text = open(path).read()
    names = {}
    section = re.search(r"^\*NAME_MAP\n(.*?)\n(?=\*[A-Z])", text, re.S | re.M)
    if section:
        for line in section.group(1).splitlines():
            fields = line.split(None, 1)
            if len(fields) == 2:
                names[fields[0]] = fields[1].strip()
    header = [line for line in text.splitlines()[:40] if line.split(" ")[0] in HEADER_KEYS]
    nets = {}
    for match in re.finditer(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END", text, re.S | re.M):
        key, body = match.group(1), match.group(3)
        parts = dict(re.findall(r"^\*(CONN|CAP|RES)\n(.*?)(?=^\*(?:CONN|CAP|RES)$|\Z)", body, re.S | re.M))
        conn = [line.split() for line in parts.get("CONN", "").splitlines() if line.strip()]
        for fields in conn:
            if fields[0] == "*P":
                nets[fields[1]] = {
                    "key": key,
                    "conn": conn,
                    "cap": [line.split() for line in parts.get("CAP", "").splitlines() if line.strip()],
                    "res": [line.split() for line in parts.get("RES", "").splitlines() if line.strip()],
                }
    return names, header, nets


def read_pair(path):
    """Top nets of the pair netlist: {top net bit: [(instance, pin bit)]}."""
    text = open(path).read()
    widths = {}
    for kind, high, name in re.findall(r"^\s*(input|output|wire)\s*(?:\[(\d+):0\])?\s*(\w+)\s*;", text, re.M):
        widths[name] = int(high) + 1 if high else 0
    members = defaultdict(list)
    for instance, body in re.findall(r"^\s*kangaroo_csi\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
        for pin, net in re.findall(r"\.(\w+)\(\s*(\w*)\s*\)", body):
            if net not in widths:
                continue
            if widths[net]:
                for bit in range(widths[net]):
                    members[f"{net}[{bit}]"].append((instance, f"{pin}[{bit}]"))
            else:
                members[net].append((instance, pin))
    ports = set(re.findall(r"^\s*(?:input|output)\s*(?:\[\d+:0\])?\s*(\w+)\s*;", text, re.M))
    return members, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", required=True)
    parser.add_argument("--east-spef", help="extraction of the east instance, where it is not the west one's")
    parser.add_argument("block_spef")
    parser.add_argument("output")
    args = parser.parse_args()

    names, header, nets = read_block(args.block_spef)
    blocks = {"west": (names, nets)}
    if args.east_spef and args.east_spef != args.block_spef:
        east_names, east_header, east_nets = read_block(args.east_spef)
        if east_header != header:
            sys.exit(f"{args.east_spef}: units or delimiters differ from {args.block_spef}")
        blocks["east"] = (east_names, east_nets)
    members, ports = read_pair(args.pair)

    def rename(node, instance, port, junction):
        if node == port:
            return junction
        base, colon, rest = node.partition(":")
        names = blocks.get(instance, blocks["west"])[0]
        return f"{instance}/{names.get(base, base)}{colon}{rest}"

    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "kangaroo_csi_pair"', '*DATE ""', '*VENDOR ""',
             '*PROGRAM "scripts/abutment/stitch_spef.py"', '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"']
    lines += header
    stitched = 0
    for top_net, pins in sorted(members.items()):
        if len(pins) < 2:
            continue
        top_port = top_net.split("[")[0] in ports
        junction = top_net if top_port else f"{top_net}:0"
        conn, caps, resistors = [], defaultdict(float), []
        for instance, port in pins:
            net = blocks.get(instance, blocks["west"])[1].get(port)
            if net is None:
                sys.exit(f"no net for port {port} of {instance} in its extraction")
            own = {net["key"]} | {fields[1].partition(":")[0] for fields in net["conn"]}
            for fields in net["conn"]:
                if fields[0] == "*I":
                    conn.append(" ".join(["*I", rename(fields[1], instance, port, junction)] + fields[2:]))
            for fields in net["cap"]:
                node = fields[1]
                if len(fields) == 4 and node.partition(":")[0] not in own and node != port:
                    node = fields[2]
                caps[rename(node, instance, port, junction)] += float(fields[-1])
            for fields in net["res"]:
                resistors.append((rename(fields[1], instance, port, junction), rename(fields[2], instance, port, junction), fields[3]))
        total = sum(caps.values())
        lines.append("")
        lines.append(f"*D_NET {top_net} {total:.6g}")
        lines.append("*CONN")
        if top_port:
            lines.append(f"*P {top_net} I")
        lines += conn
        lines.append("*CAP")
        lines += [f"{index} {node} {value:.6g}" for index, (node, value) in enumerate(caps.items(), 1)]
        lines.append("*RES")
        lines += [f"{index} {a} {b} {value}" for index, (a, b, value) in enumerate(resistors, 1)]
        lines.append("*END")
        stitched += 1
    if not stitched:
        sys.exit(f"{args.pair}: no net joins the two instances")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"stitched {stitched} nets across the abutment")


if __name__ == "__main__":
    main()
