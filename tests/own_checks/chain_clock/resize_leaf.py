#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Gives the clock buffer ahead of one register another cell.")
    parser.add_argument("--register", required=True, help="register instance, without escapes")
    parser.add_argument("--cell", required=True, help="new cell of the buffer that drives its clock pin")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {match.group(2).lstrip("\\"): match for match in INSTANCE.finditer(text)}
    register = instances.get(args.register)
    if not register:
        sys.exit(f"{args.netlist}: no instance {args.register}")
    clock = re.search(r"\.CLK\(\s*(\S+?)\s*\)", register.group(3))
    if not clock:
        sys.exit(f"{args.netlist}: {args.register} has no CLK connection")
    net = clock.group(1)
    drivers = [match for match in instances.values() if re.search(r"\.Y\(\s*" + re.escape(net) + r"\s*\)", match.group(3))]
    if len(drivers) != 1 or not drivers[0].group(1).startswith("BUF"):
        sys.exit(f"{args.netlist}: {net} is not driven by one buffer")
    driver = drivers[0]
    loads = len(re.findall(r"\(\s*" + re.escape(net) + r"\s*\)", text)) - 1
    start = driver.start(1)
    open(args.output, "w").write(text[:start] + args.cell + text[driver.end(1):])
    print(f"{driver.group(2)} driving {net} ({loads} loads): {driver.group(1)} replaced by {args.cell}")


if __name__ == "__main__":
    main()
