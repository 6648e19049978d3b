#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys

LIMIT_PS = 10.0
TIMEOUT_S = 900
TABLE_KEYS = ("load", "transition_rise", "transition_fall", "arc_rise", "arc_fall")


class CheckError(Exception):
    pass


# LIBERTY
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.names)]


def read_liberty(path):
    """The library group of a Liberty file, as nested groups whose simple
    attributes hold strings and whose complex ones hold lists of strings."""
    stream = list(tokens(open(path).read()))
    position = 0

    def peek():
        if position >= len(stream):
            raise CheckError(f"{path}: ends inside a group")
        return stream[position]

    def take(expected=None):
        nonlocal position
        token = peek()
        position += 1
        if expected and token != expected:
            raise CheckError(f"{path}: '{expected}' expected, '{token}' found")
        return token

    def arguments():
        values = []
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def group(kind, names):
        node = Group(kind, names)
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                words = []
                while peek() != ";":
                    words.append(take())
                take(";")
                node.attributes[name] = " ".join(words).strip('"')
            elif peek() == "(":
                values = arguments()
                if peek() == "{":
                    take("{")
                    node.groups.append(group(name, values))
                else:
                    if peek() == ";":
                        take(";")
                    node.attributes[name] = values
            else:
                raise CheckError(f"{path}: cannot read '{name} {peek()}'")
        take("}")
        return node

    take("library")
    names = arguments()
    take("{")
    return group("library", names)


def numbers(values, where):
    try:
        return [float(value) for text in values for value in text.split(",")]
    except ValueError:
        raise CheckError(f"{where}: not a list of numbers: {values}") from None


def interpolate(axis, point):
    """The index below the point and the weight of the one above, extending
    the end segments linearly as the timer does."""
    if len(axis) == 1:
        return 0, 0.0
    index = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= point) - 1))
    return index, (point - axis[index]) / (axis[index + 1] - axis[index])


def look_up(library, table, transition, load, where):
    """A delay table read at an input transition and a total output load."""
    templates = {group.names[0]: group for group in library.children("lu_table_template")}
    if not table.names or table.names[0] not in templates:
        raise CheckError(f"{where}: no template {table.names}")
    template = templates[table.names[0]]
    axes = []
    for number in ("1", "2"):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            continue
        index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        if index is None:
            raise CheckError(f"{where}: no index_{number}")
        if variable == "input_net_transition":
            axes.append((numbers(index, where), transition))
        elif variable == "total_output_net_capacitance":
            axes.append((numbers(index, where), load))
        else:
            raise CheckError(f"{where}: a table indexed by {variable}")
    if not axes:
        raise CheckError(f"{where}: a table with no index")
    values = numbers(table.attributes.get("values", []), where)
    rows = len(axes[0][0])
    columns = len(axes[1][0]) if len(axes) == 2 else 1
    if len(values) != rows * columns:
        raise CheckError(f"{where}: {len(values)} values for {rows} x {columns} points")
    row, row_weight = interpolate(*axes[0])
    column, column_weight = interpolate(*axes[1]) if len(axes) == 2 else (0, 0.0)

    def value(i, j):
        return values[min(i, rows - 1) * columns + min(j, columns - 1)]
    low = value(row, column) + column_weight * (value(row, column + 1) - value(row, column))
    high = value(row + 1, column) + column_weight * (value(row + 1, column + 1) - value(row + 1, column))
    return low + row_weight * (high - low)


def model_arc(path, source, target, transitions, load):
    """The worst delay of each output edge over the model's combinational arcs
    from source to target, and the output pin's own capacitance, which the
    timer adds to the external load."""
    library = read_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, not one")
    pins = cells[0].children("pin", target)
    if len(pins) != 1:
        raise CheckError(f"{path}: no pin {target}")
    try:
        own = float(pins[0].attributes["capacitance"])
    except (KeyError, ValueError):
        raise CheckError(f"{path}: pin {target} has no capacitance") from None
    arcs = [group for group in pins[0].children("timing") if group.attributes.get("related_pin") == source]
    arcs = [group for group in arcs if group.attributes.get("timing_type", "combinational") == "combinational"]
    if not arcs:
        raise CheckError(f"{path}: no combinational arc from {source} to {target}")
    delays = {}
    for number, arc in enumerate(arcs, 1):
        sense = arc.attributes.get("timing_sense")
        if sense not in ("positive_unate", "negative_unate"):
            raise CheckError(f"{path}: arc {number} from {source} to {target} is {sense}, not unate")
        for output in ("rise", "fall"):
            tables = arc.children(f"cell_{output}")
            if len(tables) != 1:
                raise CheckError(f"{path}: arc {number} from {source} to {target} has no cell_{output} table")
            if sense == "positive_unate":
                edge = output
            else:
                edge = "fall" if output == "rise" else "rise"
            delay = look_up(library, tables[0], transitions[edge], load + own,
                            f"{path}: arc {number} cell_{output}")
            delays[edge] = max(delays.get(edge, -math.inf), delay)
    return delays, own


# FLAT TIMING
def read_table(path):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"no table from the flat timing: {error}") from None
    for line in lines:
        fields = line.split("\t")
        try:
            value = float(fields[1]) if len(fields) == 2 else math.nan
        except ValueError:
            value = math.nan
        if fields[0] not in TABLE_KEYS or not math.isfinite(value) or fields[0] in values:
            raise CheckError(f"{path}: unreadable line '{line}'")
        values[fields[0]] = value
    missing = [key for key in TABLE_KEYS if key not in values]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    return values


def time_flat(args, corner, libraries, netlist, spef, work):
    table = os.path.join(work, f"{corner}_flat.tsv")
    log = os.path.join(work, f"{corner}_flat.log")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, ARC_LIBS=libraries, ARC_NETLIST=netlist, ARC_DESIGN=args.design,
                       ARC_SPEF=spef, ARC_SDC=args.sdc, ARC_FROM=args.source, ARC_TO=args.target,
                       ARC_TABLE=table)
    command = args.timer.split() + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_reset_arc.tcl")]
    try:
        with open(log, "w") as output:
            done = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"flat timing ran past {TIMEOUT_S} s, see {log}") from None
    except OSError as error:
        raise CheckError(f"cannot run the timer: {error}") from None
    if done.returncode != 0:
        raise CheckError(f"flat timing stopped with status {done.returncode}, see {log}")
    return read_table(table)


def check_corner(args, corner, libraries):
    model = os.path.join(args.views, f"{args.design}_{corner}.lib")
    spef = os.path.join(args.views, f"{args.design}_{corner}.spef")
    netlist = os.path.join(args.views, f"{args.design}.v")
    missing = [path for path in (model, spef, netlist, args.sdc) if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing {' '.join(missing)}")
    if not libraries.split():
        raise CheckError("no cell libraries")
    flat = time_flat(args, corner, libraries, netlist, spef, args.work)
    transitions = {edge: flat[f"transition_{edge}"] for edge in ("rise", "fall")}
    delays, own = model_arc(model, args.source, args.target, transitions, flat["load"])
    figures = {}
    for edge in ("rise", "fall"):
        figures[edge] = (delays[edge], flat[f"arc_{edge}"])
    diff = max(abs(model_delay - flat_delay) for model_delay, flat_delay in figures.values())
    print(f"reset_arc corner={corner} transition_ps={transitions['rise']:.1f}/{transitions['fall']:.1f} "
          f"load_ff={flat['load']:g}+{own:.2f} "
          + " ".join(f"{edge}_lib={pair[0]:.1f} {edge}_flat={pair[1]:.1f}" for edge, pair in figures.items())
          + f" diff_ps={diff:.1f}")
    return diff


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--sdc", required=True, help="the block's functional SDC")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="kangaroo_csi")
    parser.add_argument("--arc", nargs=2, required=True, metavar=("FROM", "TO"))
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--libs", nargs=2, action="append", default=[], metavar=("CORNER", "FILES"),
                        help="the cell and memory Liberty files of a corner, in one argument")
    parser.add_argument("--timer", default=os.environ.get("RESET_ARC_TIMER", "tools/timer.sh"))
    args = parser.parse_args()
    args.source, args.target = args.arc
    libraries = dict(args.libs)
    os.makedirs(args.work, exist_ok=True)

    misses = []
    worst = 0.0
    for corner in args.corners:
        try:
            diff = check_corner(args, corner, libraries.get(corner, ""))
        except (CheckError, OSError) as error:
            misses.append(f"corner={corner} {error}")
            continue
        if not diff <= LIMIT_PS:
            misses.append(f"corner={corner} the model and flat timing differ by {diff:.1f} ps, "
                          f"more than {LIMIT_PS:.0f}")
        worst = max(worst, diff)
    for miss in misses:
        print(f"miss: {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"CHECK reset_arc {verdict} arc={args.source}->{args.target} corners={','.join(args.corners)} "
          f"diff_ps={worst:.1f} limit_ps={LIMIT_PS:.0f}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
