#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shift-pin", metavar="PIN", help="pin whose shapes move")
    parser.add_argument("--east", type=float, default=0.0, help="how far the pin moves east, in um")
    parser.add_argument("--north", type=float, default=0.0, help="how far the pin moves north, in um")
    parser.add_argument("--drop-strap", metavar="NET", help="supply pin whose easternmost M9 strap is removed")
    parser.add_argument("lef")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
    pin = None
    layer = None
    edited = 0
    strap_line = None
    strap_x = None
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["PIN"]:
            pin = fields[1]
        elif fields[:1] == ["END"] and pin and fields[1:] == [pin]:
            pin = None
        elif fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif fields[:1] == ["RECT"] and pin:
            x1, y1, x2, y2 = (float(value) for value in fields[1:5])
            if pin == args.shift_pin:
                moved = (x1 + args.east, y1 + args.north, x2 + args.east, y2 + args.north)
                lines[index] = re.sub(r"RECT.*", "RECT  " + " ".join(f"{value:.4g}" for value in moved) + " ;", line)
                edited += 1
            elif pin == args.drop_strap and layer == "M9" and (strap_x is None or x1 > strap_x):
                strap_line, strap_x = index, x1
    if strap_line is not None:
        del lines[strap_line]
        edited += 1
    if not edited:
        sys.exit(f"{args.lef}: nothing to edit")
    open(args.output, "w").write("\n".join(lines))
    print(f"edited {edited} shape(s) into {args.output}")


if __name__ == "__main__":
    main()
