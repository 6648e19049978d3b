#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
# Cells that a hop may pass (repair and hold buffers), from A to Y.
PASS_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = collections.defaultdict(dict)   # instance -> pin -> net
        self.loads = collections.defaultdict(list)  # net -> [(instance, pin)]
        self.ports = {}                             # port -> net
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[second] = first

    def finish(self, connections, port_names):
        for instance, pin, net in connections:
            net = self.net(net)
            self.pins[instance][pin] = net
            self.loads[net].append((instance, pin))
        for port in port_names:
            self.ports[port] = self.net(port)


def plain(name):
    return name.replace("\\", "")


def read_def(text):
    netlist = Netlist()
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        raise ValueError("no COMPONENTS or NETS section")
    for entry in components.group(1).split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-":
            netlist.masters[plain(fields[1])] = fields[2]
    connections = []
    ports = set()
    for entry in nets.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        net = plain(fields[1])
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", entry):
            if owner == "PIN":
                netlist.join(net, plain(pin))
                ports.add(plain(pin))
            else:
                connections.append((plain(owner), pin, net))
    netlist.finish(connections, ports)
    return netlist


IDENT = r"\\\S+\s|[A-Za-z_][\w$]*"


def expand_ports(declaration):
    # "input [7:0] scan_in" -> scan_in[0] .. scan_in[7]
    names = []
    match = re.match(r"\s*(?:input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", declaration, re.S)
    for name in match.group(4).split(","):
        name = plain(name.strip())
        if not name:
            continue
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                names.append(f"{name}[{bit}]")
        else:
            names.append(name)
    return names


def read_verilog(text):
    netlist = Netlist()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(?:\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise ValueError(f"expected one flat module, found {len(modules)}")
    connections = []
    ports = []
    for statement in modules[0].split(";"):
        statement = statement.strip()
        if re.match(r"(input|output|inout)\b", statement):
            ports += expand_ports(statement)
            continue
        assign = re.match(rf"assign\s+({IDENT})\s*(\[\d+\])?\s*=\s*({IDENT})\s*(\[\d+\])?\s*$", statement + " ")
        if assign:
            left = plain(assign.group(1).strip()) + (assign.group(2) or "")
            right = plain(assign.group(3).strip()) + (assign.group(4) or "")
            netlist.join(right, left)
            continue
        instance = re.match(rf"({IDENT})\s*({IDENT})\s*\((.*)\)\s*$", statement, re.S)
        if not instance or instance.group(1).strip() in ("wire", "reg", "module"):
            continue
        master = plain(instance.group(1).strip())
        name = plain(instance.group(2).strip())
        netlist.masters[name] = master
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*((?:{IDENT})\s*(?:\[\d+\])?)?\s*\)", instance.group(3) + " "):
            if net:
                net = re.sub(r"\s+", "", plain(net))
                connections.append((name, pin, net))
    netlist.finish(connections, ports)
    return netlist


def hop(netlist, net):
    # Scan inputs and scan_out ports reached from a net through buffers and
    # inverters, each with the number of inversions on the way.
    found = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        net, inversions = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for port, port_net in netlist.ports.items():
            if port_net == net and port.startswith("scan_out"):
                found.append((port, inversions))
        for instance, pin in netlist.loads[net]:
            master = netlist.masters.get(instance, "")
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((instance, inversions))
            elif PASS_CELL.match(master) and pin == "A":
                output = netlist.pins[instance].get("Y")
                if output:
                    todo.append((output, inversions + (1 if INVERTER.match(master) else 0)))
    return found


def trace(netlist, chain):
    # Returns (flops, inversions) or raises with the reason.
    start = netlist.ports.get(f"scan_in[{chain}]")
    if start is None:
        raise ValueError(f"no port scan_in[{chain}]")
    flops = []
    inversions = 0
    net = start
    while True:
        targets = hop(netlist, net)
        if len(targets) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            raise ValueError(f"{where} reaches {len(targets)} scan inputs or outputs")
        target, passed = targets[0]
        inversions += passed
        if target.startswith("scan_out"):
            if target != f"scan_out[{chain}]":
                raise ValueError(f"ends on {target}")
            return flops, inversions
        if target in flops:
            raise ValueError(f"loops at {target}")
        flops.append(target)
        # SDFH and SDFL have only QN.
        inversions += 1
        net = netlist.pins[target].get("QN")
        if net is None:
            raise ValueError(f"{target} has no QN connection")


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a stitched netlist or DEF.")
    parser.add_argument("layout", help="flat Verilog netlist or DEF (.gz allowed)")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="write the lengths and polarities here for the shift bench")
    args = parser.parse_args()

    try:
        text = read_text(args.layout)
        is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) is not None
        netlist = read_def(text) if is_def else read_verilog(text)
    except (OSError, ValueError) as error:
        print(f"traced: none, cannot read {args.layout}: {error}")
        return 1

    # CHAINS
    lengths = {}
    inverted = {}
    chained = set()
    failed = []
    print("chain length inversions first_flop last_flop")
    for chain in range(args.chains):
        try:
            flops, inversions = trace(netlist, chain)
        except ValueError as error:
            failed.append(chain)
            print(f"{chain} - - broken: {error}")
            continue
        lengths[chain] = len(flops)
        inverted[chain] = inversions % 2
        chained.update(flops)
        first, last = (flops[0], flops[-1]) if flops else ("-", "-")
        print(f"{chain} {len(flops)} {inversions} {first} {last}")

    # FLOPS LEFT OUT
    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    unchained = sorted(scan_flops - chained)
    plain_flops = sorted(name for name, master in netlist.masters.items() if PLAIN_FLOP.match(master))
    for name in unchained[:10]:
        print(f"not in a chain: {name}")
    for name in plain_flops[:10]:
        print(f"no scan flop: {name} ({netlist.masters[name]})")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for chain in sorted(lengths):
                handle.write(f"+chain_length{chain}={lengths[chain]}\n+chain_invert{chain}={inverted[chain]}\n")

    passed = not failed and not unchained and not plain_flops and len(scan_flops) > 0
    spread = f"{min(lengths.values())}..{max(lengths.values())}" if lengths else "-"
    print(f"traced: {'complete' if passed else 'incomplete'} chains={len(lengths)}/{args.chains} "
          f"flops={len(scan_flops)} lengths={spread} unchained={len(unchained)} "
          f"unscanned={len(plain_flops)}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
