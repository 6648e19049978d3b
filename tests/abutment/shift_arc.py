#!/usr/bin/env python3
import argparse
import re
import sys


def shift_numbers(line, shift):
    def shift_string(match):
        values = [f"{float(value) + shift:.2f}" for value in match.group(1).split(",")]
        return '"' + ",".join(values) + '"'
    return re.sub(r'"([-0-9.,e ]+)"', shift_string, line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--ps", type=float, required=True)
    parser.add_argument("model")
    parser.add_argument("output")
    args = parser.parse_args()

    output = []
    depth = 0
    pin_depth = None
    in_delay = False
    shifted = 0
    for line in open(args.model):
        stripped = line.strip()
        if pin_depth is None and stripped.startswith(f'pin("{args.pin}")'):
            pin_depth = depth
        elif pin_depth is not None and re.match(r"cell_(rise|fall)\s*\(", stripped):
            in_delay = True
            shifted += 1
        elif in_delay and not stripped.startswith("index_"):
            line = shift_numbers(line, args.ps)
        depth += line.count("{") - line.count("}")
        if in_delay and stripped.startswith("}"):
            in_delay = False
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
        output.append(line)

    if not shifted:
        sys.exit(f"{args.model}: no delay table on pin {args.pin}")
    output.insert(1, f"/* {args.pin}: delay arcs shifted by {args.ps} ps for a test of the abutment check. */\n")
    open(args.output, "w").writelines(output)
    print(f"shifted {shifted} delay tables of {args.pin} by {args.ps} ps")


if __name__ == "__main__":
    main()
