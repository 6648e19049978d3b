#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

PORT_GETTERS = ("get_ports", "get_clocks", "all_inputs", "all_outputs")
CARRIED = {
    "create_clock", "set_clock_uncertainty", "set_case_analysis", "set_load",
    "set_false_path", "set_multicycle_path",
    "set_max_transition", "set_max_fanout", "set_max_capacitance", "set_input_transition",
}
BOUNDS = ("set_max_delay", "set_min_delay")
HELPER = "/opt/signoff/sdc.tcl"


class SdcError(Exception):
    pass


def logical_lines(path):
    """(line number, text) of each command, continuation lines joined."""
    lines = []
    pending, start = "", 0
    for number, raw in enumerate(open(path), 1):
        text = raw.rstrip("\n")
        if not pending:
            start = number
        if text.endswith("\\"):
            pending += text[:-1] + " "
            continue
        lines.append((start, pending + text))
        pending = ""
    if pending:
        raise SdcError(f"{path}:{start}: continuation runs past the end of the file")
    return lines


def words(text):
    """Tcl words at the top level: brackets, braces and quotes kept whole."""
    result, current, depth, quoted = [], "", 0, False
    for char in text:
        if char == '"' and depth == 0:
            quoted = not quoted
        elif not quoted and char in "[{":
            depth += 1
        elif not quoted and char in "]}":
            depth -= 1
        if char.isspace() and depth == 0 and not quoted:
            if current:
                result.append(current)
            current = ""
        else:
            current += char
    if depth or quoted:
        raise SdcError(f"unbalanced brackets or quotes in: {text}")
    if current:
        result.append(current)
    return result


def commands(path):
    """(line number, words, text) of each command. A block guarded by a flow
    flag (if {![info exists ::NAME]} {...}) is opened, because no session
    outside the flow sets such a flag."""
    result = []
    guard = None
    for number, text in logical_lines(path):
        stripped = text.strip()
        if re.fullmatch(r"# [A-Z][A-Z ]+", stripped):
            result.append((number, ["#"], stripped))
            continue
        if not stripped or stripped.startswith("#"):
            continue
        match = re.fullmatch(r"if\s*\{\s*!\s*\[info exists ::\w+\]\s*\}\s*\{", stripped)
        if match:
            if guard is not None:
                raise SdcError(f"{path}:{number}: nested flag block")
            guard = number
            continue
        if stripped == "}" and guard is not None:
            guard = None
            continue
        result.append((number, words(stripped), stripped))
    if guard is not None:
        raise SdcError(f"{path}:{guard}: flag block never closed")
    return result


def check_port_objects(number, text):
    for getter in re.findall(r"\[\s*(\w+)", text):
        if getter not in PORT_GETTERS:
            raise SdcError(f"line {number}: names objects inside the macro ({getter}): {text}")


def write_model(path, output):
    kept = []
    dropped = 0
    for raw in open(path):
        if re.match(r"\s*set_driving_cell\b", raw):
            if raw.rstrip().endswith("\\"):
                raise SdcError(f"{path}: set_driving_cell continues on the next line")
            dropped += 1
            continue
        kept.append(raw)
    with open(output, "w") as out:
        out.write(f"# Written by scripts/views/handoff_sdc.py from {path} without its\n"
                  "# set_driving_cell lines, for writing the timing models. Do not edit.\n\n")
        out.writelines(kept)
    print(f"{output}: {path} without {dropped} set_driving_cell line(s)")


def port_names(path, number, objects, variables):
    """The port patterns that an object argument names, or None for all
    outputs."""
    objects = variables.get(objects, objects)
    if objects == "[all_outputs]":
        return None
    match = re.fullmatch(r"\[get_ports (?:\{([^{}]*)\}|([^\s\[\]{}]+))\]", objects)
    if not match:
        raise SdcError(f"{path}:{number}: cannot tell which ports {objects} names")
    return (match.group(1) or match.group(2)).split()


def moved_outputs(path, items, variables, reference):
    """{output port pattern: [(side, block budget)]} of the output delays
    counted from the registers, which the hand-off moves to the clk pin."""
    moved = {}
    for number, command, text in items:
        if command[0] != "set_output_delay" or not reference or "{*}$" + reference[0] not in command:
            continue
        sides = [word for word in command if word in ("-max", "-min")] or ["-max", "-min"]
        values = [word for word in command[1:-1] if re.fullmatch(r"-?[0-9.]+", word)]
        patterns = port_names(path, number, command[-1], variables)
        for pattern in ["*"] if patterns is None else patterns:
            moved.setdefault(pattern, []).extend((side, float(values[0])) for side in sides if values)
    return moved


def fixed_inputs(path, items, variables, reference):
    """{input port: {side: delay}} of the input delays that count from the clk
    pin in the block too, which the hand-off leaves where they are."""
    fixed = {}
    for number, command, text in items:
        if command[0] != "set_input_delay" or (reference and "{*}$" + reference[0] in command):
            continue
        sides = [word for word in command if word in ("-max", "-min")] or ["-max", "-min"]
        values = [word for word in command[1:-1] if re.fullmatch(r"-?[0-9.]+", word)]
        for port in port_names(path, number, command[-1], variables) or []:
            for side in sides:
                if values:
                    fixed.setdefault(port, {})[side] = float(values[0])
    return fixed


def path_bound(path, number, command, text, variables, moved, insertion, fixed=None):
    """A set_max_delay or set_min_delay as the hand-off writes it, and the
    comment that goes with it."""
    name = command[0]
    check_port_objects(number, " ".join(command))
    value, value_index, points, ignore_latency = None, None, {}, False
    index = 1
    while index < len(command):
        word = command[index]
        if word == "-ignore_clock_latency":
            ignore_latency = True
        elif word in ("-from", "-to") and index + 1 < len(command) and word not in points:
            index += 1
            points[word] = command[index]
        elif re.fullmatch(r"-?[0-9.]+", word) and value is None:
            value, value_index = float(word), index
        else:
            raise SdcError(f"{path}:{number}: cannot carry over option {word}: {' '.join(command)}")
        index += 1
    if value is None:
        raise SdcError(f"{path}:{number}: no bound: {' '.join(command)}")
    if not ignore_latency:
        raise SdcError(f"{path}:{number}: a path bound that counts clock latency, whose share at the "
                       f"top the hand-off cannot tell: {' '.join(command)}")

    # Only the end decides. A moved input starts a path where the block's
    # did, while a moved output delay gives the bound the arrival more room.
    end = points.get("-to")
    if end is None or re.fullmatch(r"\[get_clocks [^\[\]]+\]", end):
        return [text]
    ports = port_names(path, number, end, variables)
    if ports is None:
        raise SdcError(f"{path}:{number}: a bound to every output, which the hand-off cannot "
                       f"match to their output delays: {text}")
    side = "-max" if name == "set_max_delay" else "-min"
    budgets = set()
    for port in ports:
        if re.search(r"[*?\[]", port):
            raise SdcError(f"{path}:{number}: a bound to a port pattern ({port}) that the hand-off cannot "
                           f"match to its output delay: {' '.join(command)}")
        found = [budget for pattern, delays in moved.items() if fnmatch.fnmatchcase(port, pattern)
                 for delay_side, budget in delays if delay_side == side]
        if not found:
            raise SdcError(f"{path}:{number}: {port} has no {side} output delay counted from the "
                           f"registers: {' '.join(command)}")
        budgets.update(found)
    written = list(command)
    written[value_index] = f"{value - insertion:.1f}".rstrip("0").rstrip(".")
    comment = [f"# The block's bound of {value:g} ps, less the {insertion:.1f} ps arrival. The bound ignores",
               "# clock latency and ends at an output whose delay above is moved, so only",
               "# then does a path from an input at its moved delay keep what the block"]
    start = points.get("-from")
    starts = port_names(path, number, start, variables) if start else None
    delays = {(fixed or {}).get(port, {}).get(side) for port in starts or []}
    if len(budgets) == 1 and starts and None not in delays and len(delays) == 1:
        # An input that counts from the clk pin in the block as well keeps
        # the block's own room.
        budget, delay = budgets.pop(), delays.pop()
        comment = [f"# The block's bound of {value:g} ps, less the {insertion:.1f} ps arrival. The bound ignores",
                   "# clock latency and ends at an output whose delay above is moved, while the",
                   f"# delay of {' '.join(starts)} counts from the clk pin in the block too, so a path",
                   f"# from it keeps the block's {value:g} - {budget:g} - {delay:g} = {value - budget - delay:.1f} ps."]
    elif len(budgets) == 1:
        budget = budgets.pop()
        comment.append(f"# leaves after the mean clock arrival: {value:g} - {budget:g} - {insertion:.1f} = "
                       f"{value - budget - insertion:.1f} ps.")
    else:
        comment.append("# leaves after the mean clock arrival.")
    return comment + [" ".join(written)]


def write_handoff(path, mode, corner, insertion, output):
    items = commands(path)
    reference = None
    helper = False
    derates = []
    sections = [("", [])]

    # Port lists held in variables, and the output delays that are moved
    variables = {}
    counted = None
    for number, command, text in items:
        if command[0] == "set" and len(command) == 3:
            variables["$" + command[1]] = command[2]
            match = re.fullmatch(r"\[at_mean_arrival (\w+)\]", command[2])
            if match:
                counted = (command[1], match.group(1))
    moved = moved_outputs(path, items, variables, counted)
    fixed = fixed_inputs(path, items, variables, counted)

    shifts = 0
    for number, command, text in items:
        name = command[0]
        body = sections[-1][1]
        if name == "#":
            sections.append((text, []))
        elif name == "source":
            if command[1:] != [HELPER]:
                raise SdcError(f"{path}:{number}: sources an unknown file: {text}")
            helper = True
        elif name == "set" and len(command) == 3:
            value = command[2]
            match = re.fullmatch(r"\[at_mean_arrival (\w+)\]", value)
            if match:
                if not helper:
                    raise SdcError(f"{path}:{number}: at_mean_arrival before the helper is sourced")
                reference = (command[1], match.group(1))
                continue
            if not re.fullmatch(r"\[(get_ports|all_inputs|all_outputs)\b[^\[\]]*\]", value):
                raise SdcError(f"{path}:{number}: cannot carry over: {text}")
            body.append(text)
        elif name == "set_timing_derate":
            derates.append(text)
        elif name == "set_driving_cell":
            if command[-1] == "[all_inputs]":
                command[-1] = "[all_inputs -no_clocks]"
            elif re.search(r"\bclk\b", command[-1]):
                raise SdcError(f"{path}:{number}: a driving cell on clk: {text}")
            check_port_objects(number, command[-1])
            body.append(" ".join(command))
        elif name in ("set_input_delay", "set_output_delay"):
            body.extend(port_delay(path, number, command, reference, insertion))
            shifts += 1
        elif name in BOUNDS:
            body.extend(path_bound(path, number, command, text, variables, moved, insertion, fixed))
        elif name in CARRIED:
            check_port_objects(number, text)
            body.append(text)
        else:
            raise SdcError(f"{path}:{number}: cannot carry over: {text}")

    if not shifts:
        raise SdcError(f"{path}: no port delays")
    if not derates:
        raise SdcError(f"{path}: no set_timing_derate, so the rule for the models is unknown")
    global_derates = {}
    for text in derates:
        match = re.fullmatch(r"set_timing_derate\s+-(early|late)\s+([0-9.]+)", text)
        if match:
            global_derates[match.group(1)] = match.group(2)
    if set(global_derates) != {"early", "late"}:
        raise SdcError(f"{path}: no global early and late set_timing_derate")

    header = [
        f"# Hand-off constraints of kangaroo_csi, {mode} mode at the {corner.upper()} corner.",
        f"# Written by scripts/views/handoff_sdc.py from {path}. Do not edit.",
        "#",
        "# Port delays count from the clock edge at the macro's clk pin. The macro",
        "# was closed with budgets that count from the mean clock arrival at its",
        f"# registers, which at {corner.upper()} follows the edge at the pin by {insertion:.1f} ps.",
        "# Each delay below is the block's budget moved by that figure, so a port",
        "# path that meets it leaves the macro exactly the budget it was closed with.",
        "# The arrival differs by corner, so each corner has a file of its own and",
        f"# this one holds at {corner.upper()} only.",
        "#",
        "# The Liberty models carry the macro's on-chip variation inside their arcs,",
        f"# early {global_derates['early']} and late {global_derates['late']} on cells and nets and the memories' own",
        "# derates, as the block was timed with:",
    ]
    header += [f"#   {text}" for text in derates]
    header += [
        "# Do not derate the macro's arcs again. The top's own derates apply to its",
        "# own cells and nets.",
    ]
    for title, lines in sections:
        if lines:
            header += [""] + ([title] if title else []) + lines
    with open(output, "w") as out:
        out.write("\n".join(header) + "\n")
    print(f"{output}: {path} with port delays at the clk pin, {corner} insertion {insertion:.1f} ps")


def port_delay(path, number, command, reference, insertion):
    name = command[0]
    objects = command[-1]
    check_port_objects(number, " ".join(command))
    options = command[1:-1]
    sides = []
    counted_from_registers = False
    value = None
    index = 0
    while index < len(options):
        option = options[index]
        if reference and option == "{*}$" + reference[0]:
            counted_from_registers = True
        elif option in ("-max", "-min"):
            sides.append(option)
        elif option == "-clock" and index + 1 < len(options):
            index += 1
            clock = options[index]
            if reference and clock != reference[1]:
                raise SdcError(f"{path}:{number}: a second clock ({clock})")
        elif option == "-add_delay":
            raise SdcError(f"{path}:{number}: -add_delay is not carried over")
        elif re.fullmatch(r"-?[0-9.]+", option) and value is None:
            value = float(option)
        else:
            raise SdcError(f"{path}:{number}: cannot carry over option {option}: {' '.join(command)}")
        index += 1
    if value is None:
        raise SdcError(f"{path}:{number}: no delay value: {' '.join(command)}")
    clock = reference[1] if reference else "clk"

    delay = value
    if counted_from_registers:
        # Counted from the pin, an input budget grows by the insertion
        # and an output budget shrinks by it.
        delay = value + insertion if name == "set_input_delay" else value - insertion
    text = f"{delay:.1f}".rstrip("0").rstrip(".") if sides or counted_from_registers else f"{value:g}"
    return [f"{name} -clock {clock} {side + ' ' if side else ''}{text} {objects}" for side in sides or [""]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("model", "handoff"))
    parser.add_argument("--mode", help="mode name for the file's title")
    parser.add_argument("--corner", help="corner name for the file's title")
    parser.add_argument("--insertion", metavar="FILE",
                        help="the corner's mean register clock arrival in ps, one number in the file")
    parser.add_argument("mode_sdc")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        if args.kind == "model":
            write_model(args.mode_sdc, args.output)
            return 0
        if not args.mode or not args.corner or not args.insertion:
            raise SdcError("handoff needs --mode, --corner and --insertion")
        numbers = open(args.insertion).read().split()
        if len(numbers) != 1:
            raise SdcError(f"{args.insertion}: expected one number, found {numbers}")
        insertion = float(numbers[0])
        if not 0 < insertion < 1000:
            raise SdcError(f"{args.insertion}: insertion {insertion} ps is out of range")
        write_handoff(args.mode_sdc, args.mode, args.corner, insertion, args.output)
    except (SdcError, OSError, ValueError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
