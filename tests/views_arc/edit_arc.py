#!/usr/bin/env python3
import argparse
import re
import sys


def scale_numbers(line, factor):
    def scale_string(match):
        return '"' + ",".join(f"{float(value) * factor:.2f}" for value in match.group(1).split(",")) + '"'
    return re.sub(r'"([-0-9.,e ]+)"', scale_string, line)


def timing_groups(lines, start):
    """(first line, line after the end, related pin) of each timing group in
    the pin group that opens at start."""
    groups = []
    depth = 0
    index = start
    while index < len(lines):
        line = lines[index]
        if depth == 1 and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            first, inner = index, 0
            related = None
            while True:
                inner += lines[index].count("{") - lines[index].count("}")
                match = re.search(r'related_pin\s*:\s*"([^"]+)"', lines[index])
                if match:
                    related = match.group(1)
                index += 1
                if inner == 0:
                    break
            groups.append((first, index, related))
            continue
        depth += line.count("{") - line.count("}")
        index += 1
        if depth == 0:
            break
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arc", nargs=2, required=True, metavar=("FROM", "TO"))
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--scale", type=float, help="scale the arc's delay tables")
    action.add_argument("--drop", action="store_true", help="remove the arc")
    parser.add_argument("model")
    parser.add_argument("output")
    args = parser.parse_args()
    source, target = args.arc

    lines = open(args.model).readlines()
    starts = [index for index, line in enumerate(lines) if re.match(rf'\s*pin\("{re.escape(target)}"\)\s*\{{', line)]
    if len(starts) != 1:
        sys.exit(f"{args.model}: no single pin {target}")
    arcs = [group for group in timing_groups(lines, starts[0]) if group[2] == source]
    if not arcs:
        sys.exit(f"{args.model}: no arc from {source} to {target}")

    for first, end, _ in reversed(arcs):
        if args.drop:
            del lines[first:end]
            continue
        in_delay = False
        for index in range(first, end):
            stripped = lines[index].strip()
            if re.match(r"cell_(rise|fall)\s*\(", stripped):
                in_delay = True
            elif in_delay and stripped.startswith("}"):
                in_delay = False
            elif in_delay and not stripped.startswith("index_"):
                lines[index] = scale_numbers(lines[index], args.scale)
    change = "removed" if args.drop else f"delay tables scaled by {args.scale}"
    lines.insert(1, f"/* {source} to {target}: {change} for a test of the reset arc check. */\n")
    open(args.output, "w").writelines(lines)
    print(f"{len(arcs)} arcs from {source} to {target} {change}")


if __name__ == "__main__":
    main()
