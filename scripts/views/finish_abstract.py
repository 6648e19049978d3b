#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from lef_macro import LefError, edges_touched, layer_number, read_macro

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = {"M8", "M9"}


def pin_edge(name):
    if name.startswith("chain_in_"):
        return "west"
    if name.startswith("chain_out_"):
        return "east"
    if name.startswith("rpt_"):
        return "north"
    return "south"


def die_size(def_path):
    """The die of a DEF in nm."""
    units = None
    for line in open(def_path):
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*DIEAREA\s*\(\s*0\s+0\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", line)
        if match and units:
            return int(match.group(1)) * 1000 // units, int(match.group(2)) * 1000 // units
        if line.startswith("COMPONENTS"):
            break
    sys.exit(f"CHECK abstract FAIL {def_path}: no UNITS and DIEAREA from the origin")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the abstract was written from")
    parser.add_argument("written", help="the abstract as written")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        macro = read_macro(args.written)
    except LefError as error:
        sys.exit(f"CHECK abstract FAIL {error}")
    misses = []
    width, height = macro["size"]
    die = die_size(args.def_path)
    if die != macro["size"]:
        misses.append(f"SIZE {width / 1000} x {height / 1000} um is not the die {die[0] / 1000} x {die[1] / 1000} um")

    # SIGNAL PINS
    placed = Counter()
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            misses.append(f"{name} has no shape")
        for shape in pin["shapes"]:
            if shape[0] not in SIGNAL_LAYERS:
                misses.append(f"{name} on {shape[0]}, outside M1 to M7")
            if pin_edge(name) not in edges_touched(shape, macro["size"]):
                misses.append(f"{name} does not reach the {pin_edge(name)} edge")
        placed[(pin_edge(name), "/".join(sorted({shape[0] for shape in pin["shapes"]})))] += 1

    # SUPPLY PINS
    supplies = {}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if not pin or pin["use"] != use:
            misses.append(f"no {use} pin {name}")
            continue
        layers = Counter(shape[0] for shape in pin["shapes"])
        if set(layers) != SUPPLY_LAYERS:
            misses.append(f"{name} on {sorted(layers)}, not on M8 and M9")
        straps = [shape for shape in pin["shapes"] if shape[0] == "M8" and shape[1] == 0 and shape[3] == width]
        if not straps:
            misses.append(f"{name} has no M8 strap across the whole width")
        supplies[name] = f"{name} M8 {len(straps)} straps across the die, M9 {layers['M9']} straps"

    # OBSTRUCTIONS
    # The written block covers every layer in use, M8 and M9 with the straps
    # and the threshold-voltage implants with the cells. Only the signal
    # layers are kept, each over the whole outline.
    if not macro["obs_lines"]:
        misses.append("no OBS block")
    blocked = {shape[0] for shape in macro["obs"]}
    missing = [layer for layer in SIGNAL_LAYERS if layer not in blocked]
    if missing:
        misses.append(f"the written OBS leaves out {missing}")
    dropped = sorted(blocked - set(SIGNAL_LAYERS), key=lambda layer: (layer_number(layer) is None, layer))

    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print(f"CHECK abstract FAIL {len(misses)} misses in {args.written}")
        return 1

    lines = open(args.written).read().split("\n")
    first, last = macro["obs_lines"]
    obs = ["  OBS"]
    for layer in SIGNAL_LAYERS:
        obs += [f"    LAYER {layer} ;", f"     RECT  0 0 {width / 1000:g} {height / 1000:g} ;"]
    obs.append("  END")
    lines[first - 1:last] = obs
    open(args.output, "w").write("\n".join(lines))

    print(f"SIZE {width / 1000:g} x {height / 1000:g} um")
    for edge in ("west", "east", "north", "south"):
        counts = ", ".join(f"{layer} {count}" for (side, layer), count in sorted(placed.items()) if side == edge)
        print(f"{edge} edge: {counts}")
    for name in ("VDD", "VSS"):
        print(supplies[name])
    print(f"OBS {' '.join(SIGNAL_LAYERS)} over the outline (left out: {' '.join(dropped)})")
    print(f"CHECK abstract PASS pins={sum(placed.values())} size={width / 1000:g}x{height / 1000:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
