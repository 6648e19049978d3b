#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "views"))
from lef_macro import LefError, edges_touched, read_macro  # noqa: E402

SUPPLIES = ("VDD", "VSS")


def edge_shapes(macro, edge):
    """Signal pins with a shape on one edge: {pin: sorted (layer, low, high)}
    with the span along the edge."""
    found = {}
    for name, pin in macro["pins"].items():
        if name in SUPPLIES:
            continue
        spans = sorted((layer, y1, y2) for layer, x1, y1, x2, y2 in pin["shapes"]
                       if edge in edges_touched((layer, x1, y1, x2, y2), macro["size"]))
        if spans:
            found[name] = spans
    return found


def um(value):
    return f"{value / 1000:g}"


def m9_straps(pin, net, misses):
    """Centres of a supply's M9 straps and their pitch, or None where they
    are too few or not evenly pitched."""
    m9 = sorted({(x1, x2) for layer, x1, y1, x2, y2 in pin["shapes"] if layer == "M9"})
    if len(m9) < 2:
        misses.append(f"{net} has {len(m9)} M9 straps, too few for a pitch")
        return None
    widths = Counter(x2 - x1 for x1, x2 in m9)
    centres = [(x1 + x2) // 2 for x1, x2 in m9]
    steps = Counter(b - a for a, b in zip(centres, centres[1:]))
    if len(steps) != 1 or len(widths) != 1:
        misses.append(f"{net} M9 straps are not evenly pitched: steps {sorted(steps)} nm, widths {sorted(widths)} nm")
        return None
    return centres, next(iter(steps))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract of the macro, or of the west instance where east_lef is given")
    parser.add_argument("east_lef", nargs="?", help="abstract of the east instance, where it is another release's")
    args = parser.parse_args()

    try:
        west = read_macro(args.lef)
        east = read_macro(args.east_lef) if args.east_lef else west
    except (LefError, OSError) as error:
        print(f"CHECK abutment_join FAIL {error}")
        return 1
    width = west["size"][0]
    misses = []
    if east["size"][1] != west["size"][1]:
        misses.append(f"the east instance is {um(east['size'][1])} um high, the west one {um(west['size'][1])} um")

    # SIGNAL PINS
    # The east instance stands one die width east of the west one, so the
    # west instance's east edge is the east instance's west edge. Each chain
    # output there must land on its chain input, on the same layer and over
    # the same span.
    outputs = edge_shapes(west, "east")
    inputs = edge_shapes(east, "west")
    matched = 0
    for name, spans in sorted(outputs.items()):
        partner = name.replace("chain_out_", "chain_in_", 1)
        if partner == name:
            misses.append(f"{name} is on the east edge but is no chain output")
        elif partner not in inputs:
            misses.append(f"{name} meets no {partner} on the west edge")
        elif spans != inputs[partner]:
            shown = [f"{layer} {um(low)}-{um(high)}" for layer, low, high in spans]
            wanted = [f"{layer} {um(low)}-{um(high)}" for layer, low, high in inputs[partner]]
            misses.append(f"{name} at {shown} meets {partner} at {wanted}")
        else:
            matched += 1
    for name in sorted(inputs):
        if name.replace("chain_in_", "chain_out_", 1) not in outputs:
            misses.append(f"{name} on the west edge has no chain output facing it")
    if not matched:
        misses.append("no chain pin meets its partner")

    # STRAPS
    # M9 runs north to south, so its straps must keep their pitch from the
    # last strap of the west instance to the first of the east one. M8 runs
    # west to east and must leave one instance where it enters the next.
    figures = []
    pitches = set()
    for net in SUPPLIES:
        west_pin, east_pin = west["pins"].get(net), east["pins"].get(net)
        if not west_pin or not east_pin:
            misses.append(f"no supply pin {net}" + ("" if east is west else
                                                    f" in the {'west' if not west_pin else 'east'} abstract"))
            continue
        west_straps = m9_straps(west_pin, net, misses)
        east_straps = west_straps if east is west else m9_straps(east_pin, f"{net} of the east instance", misses)
        if not west_straps or not east_straps:
            continue
        pitch = west_straps[1]
        pitches.add(pitch)
        if east_straps[1] != pitch:
            misses.append(f"{net} M9 pitch is {um(east_straps[1])} um in the east instance, {um(pitch)} um in the west")
            continue
        across = width - west_straps[0][-1] + east_straps[0][0]
        if across != pitch:
            misses.append(f"{net} M9 straps are {um(across)} um apart across the join, against a pitch of {um(pitch)} um")
        figures.append(f"{net}_M9_first_um={um(west_straps[0][0])}")

        m8 = [(y1, y2) for layer, x1, y1, x2, y2 in west_pin["shapes"] if layer == "M8"]
        leaving = sorted({(y1, y2) for layer, x1, y1, x2, y2 in west_pin["shapes"] if layer == "M8" and x2 == width})
        entering = sorted({(y1, y2) for layer, x1, y1, x2, y2 in east_pin["shapes"] if layer == "M8" and x1 == 0})
        if not m8 or not leaving:
            misses.append(f"{net} has no M8 strap at the east edge")
        elif leaving != entering:
            lost = sorted(set(leaving) ^ set(entering))
            misses.append(f"{net} M8 straps do not line up across the join at y {[um(low) for low, high in lost]} um")
        figures.append(f"{net}_M8_straps={len(leaving)}")
    if len(pitches) > 1:
        misses.append(f"VDD and VSS M9 pitches differ: {sorted(um(pitch) for pitch in pitches)} um")

    for miss in misses:
        print(f"miss: {miss}")
    verdict = "FAIL" if misses else "PASS"
    pitch_text = "/".join(um(pitch) for pitch in sorted(pitches)) or "none"
    print(f"CHECK abutment_join {verdict} width_um={um(width)} chain_pins={matched} "
          f"M9_pitch_um={pitch_text} " + " ".join(figures))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
