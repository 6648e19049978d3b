#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stitch_spef import read_block, read_pair  # noqa: E402

INSTANCES = ("west", "east")
KINDS = ("register", "memory", "port")
INSIDE = ("register", "memory")
LISTED = 5


def pair_sdc(args):
    """The mode SDC on the pair: each port pattern also names the west
    instance's own port where the pair has one, and clk keeps no driver."""
    ports = read_pair(args.pair)[1]
    text = open(args.mode_sdc).read()
    inner = re.search(r"\b(get_pins|get_cells|get_nets|all_registers)\b", text)
    if inner:
        sys.exit(f"{args.mode_sdc}: {inner.group(1)} names objects inside the macro, which the pair holds twice")

    def widen(match):
        patterns = (match.group(1) or match.group(2)).split()
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns for port in ports):
            sys.exit(f"{args.mode_sdc}: get_ports {{{' '.join(patterns)}}} matches no port of the pair")
        west = [f"west_{pattern}" for pattern in patterns
                if any(fnmatch.fnmatchcase(port, f"west_{pattern}") for port in ports)]
        if not west:
            return match.group(0)
        return "[get_ports {" + " ".join(patterns + west) + "}]"

    text = re.sub(r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]", widen, text)

    # The top drives each clk pin from its own tree, so clk takes no driving
    # cell here, as in the hand-off SDC. One cell would otherwise drive both.
    text = re.sub(r"^(set_driving_cell\b.*)\[all_inputs\]", r"\1[all_inputs -no_clocks]", text, flags=re.M)
    open(args.output, "w").write(text)


def port_nets(args):
    """The nets that run from a port of the pair into one instance, written
    whole under the port's name. Read with -path alone, such a net keeps its
    capacitance but loses its resistance."""
    names, header, nets = read_block(args.block_spef)
    members, ports = read_pair(args.pair)
    outputs = set(re.findall(r"^\s*output\s*(?:\[\d+:\d+\])?\s*(\w+)\s*;", open(args.pair).read(), re.M))
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "kangaroo_csi_pair"', '*DATE ""', '*VENDOR ""',
             '*PROGRAM "scripts/abutment/context_hold.py"', '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"']
    lines += header
    written = 0
    for top_net, pins in sorted(members.items()):
        if len(pins) != 1 or top_net.split("[")[0] not in ports:
            continue
        instance, port = pins[0]
        net = nets.get(port)
        if net is None:
            sys.exit(f"{args.block_spef}: no net for port {port}")

        def rename(node):
            if node == port:
                return top_net
            base, colon, rest = node.partition(":")
            return f"{instance}/{names.get(base, base)}{colon}{rest}"

        direction = "O" if top_net.split("[")[0] in outputs else "I"
        lines += ["", f"*D_NET {top_net} {net_total(net):.6g}", "*CONN", f"*P {top_net} {direction}"]
        lines += [" ".join(["*I", rename(fields[1])] + fields[2:]) for fields in net["conn"] if fields[0] == "*I"]
        # Coupling capacitance goes to ground at the net's own node, as the
        # timer takes it without crosstalk analysis.
        own = {net["key"]} | {fields[1].partition(":")[0] for fields in net["conn"]}
        lines.append("*CAP")
        for index, fields in enumerate(net["cap"], 1):
            node = fields[1]
            if len(fields) == 4 and node.partition(":")[0] not in own and node != port:
                node = fields[2]
            lines.append(f"{index} {rename(node)} {fields[-1]}")
        lines.append("*RES")
        lines += [" ".join([fields[0], rename(fields[1]), rename(fields[2]), fields[3]]) for fields in net["res"]]
        lines.append("*END")
        written += 1
    if not written:
        sys.exit(f"{args.pair}: no port of the pair reaches a single instance")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"wrote {written} port nets whole")


def net_total(net):
    return sum(float(fields[-1]) for fields in net["cap"])


def read_table(path, misses):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        misses.append(f"no endpoint table: {error}")
        return rows
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            slack = float(fields[2])
        except (IndexError, ValueError):
            slack = math.nan
        if len(fields) != 4 or fields[0] not in KINDS or not math.isfinite(slack):
            misses.append(f"{path}:{number}: unreadable row '{line}'")
            continue
        rows[(fields[0], fields[1])] = slack
    if not rows:
        misses.append(f"{path}: no endpoints")
    return rows


def percentile(values, share):
    ranked = sorted(values)
    return ranked[max(0, math.ceil(share * len(ranked)) - 1)]


def summary(args, label, rows):
    alone = [row[3] for row in rows if row[1] == "east"]
    worst = min(rows, key=lambda row: row[4])
    losses = [row[5] for row in rows]
    return (f"CONTEXT hold mode={args.mode} corner={args.corner} {label}endpoints={len(alone)} "
            f"worst_alone={min(alone):.2f} worst_context={worst[4]:.2f} worst_at={worst[1]}/{worst[2]} "
            f"loss_max={max(losses):.2f} loss_p99={percentile(losses, 0.99):.2f} loss_min={min(losses):.2f}")


def compare(args):
    misses = []
    alone = read_table(args.alone, misses)
    pair = read_table(args.pair, misses)

    context = {}
    for (kind, name), slack in pair.items():
        instance, _, endpoint = name.partition("/")
        if instance not in INSTANCES:
            misses.append(f"{name} lies in no instance of the pair")
            continue
        context[(kind, endpoint, instance)] = slack
    for kind, endpoint in alone:
        for instance in INSTANCES:
            if (kind, endpoint, instance) not in context:
                misses.append(f"{kind} endpoint {instance}/{endpoint} has no path in the pair")
    for kind, endpoint, instance in context:
        if (kind, endpoint) not in alone:
            misses.append(f"{kind} endpoint {instance}/{endpoint} has no path alone")
    if misses:
        for miss in misses[:20]:
            print(f"miss: {miss}")
        if len(misses) > 20:
            print(f"miss: {len(misses) - 20} more")
        print(f"CONTEXT hold FAIL mode={args.mode} corner={args.corner} {len(misses)} endpoints or tables missing")
        return 1

    rows = []
    for (kind, endpoint), slack in alone.items():
        for instance in INSTANCES:
            other = context[(kind, endpoint, instance)]
            rows.append((kind, instance, endpoint, slack, other, slack - other))
    with open(args.report, "w") as report:
        report.write("kind\tinstance\tendpoint\talone_ps\tcontext_ps\tloss_ps\n")
        for row in sorted(rows, key=lambda row: -row[5]):
            report.write("\t".join(row[:3]) + "".join(f"\t{value:.3f}" for value in row[3:]) + "\n")

    for kind in KINDS:
        chosen = [row for row in rows if row[0] == kind]
        if not chosen:
            print(f"CONTEXT hold FAIL mode={args.mode} corner={args.corner} no {kind} endpoints")
            return 1
        print(summary(args, f"kind={kind} ", chosen))
        for row in sorted(chosen, key=lambda row: -row[5])[:LISTED]:
            print(f"  loss {row[5]:.2f} {row[1]}/{row[2]} alone={row[3]:.2f} context={row[4]:.2f}")
    inside = [row for row in rows if row[0] in INSIDE]
    print(summary(args, "", inside))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--pair", required=True)
    sdc.add_argument("mode_sdc")
    sdc.add_argument("output")
    whole = commands.add_parser("port-nets")
    whole.add_argument("--pair", required=True)
    whole.add_argument("block_spef")
    whole.add_argument("output")
    table = commands.add_parser("compare")
    table.add_argument("--mode", required=True)
    table.add_argument("--corner", required=True)
    table.add_argument("--report", required=True)
    table.add_argument("alone")
    table.add_argument("pair")
    args = parser.parse_args()
    if args.command == "sdc":
        pair_sdc(args)
        return 0
    if args.command == "port-nets":
        port_nets(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
