#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_macro import LefError, edges_touched, read_macro  # noqa: E402

# PORT GROUPS
# Each row is one group, or an input and the output that must match it.
GROUPS = [
    (("chain_in_data", "chain_out_data"), 64, ("west", "east")),
    (("chain_in_valid", "chain_out_valid"), 1, ("west", "east")),
    (("chain_in_last", "chain_out_last"), 1, ("west", "east")),
    (("chain_in_tag", "chain_out_tag"), 4, ("west", "east")),
    (("rpt_tdata",), 32, ("north",)),
    (("rpt_tvalid",), 1, ("north",)),
    (("rpt_tlast",), 1, ("north",)),
    (("rpt_tready",), 1, ("north",)),
    (("clk",), 1, ("south",)),
    (("rst_n",), 1, ("south",)),
    (("instance_id",), 2, ("south",)),
    (("test_mode",), 1, ("south",)),
    (("scan_en",), 1, ("south",)),
    (("scan_in",), 8, ("south",)),
    (("scan_out",), 8, ("south",)),
]
SUPPLIES = ("VDD", "VSS")


def bit_names(group, width):
    return [group] if width == 1 else [f"{group}[{bit}]" for bit in range(width)]


def place(macro, name, side, misses):
    """Layer and centre offset (nm) of a pin's one shape on its side. The
    offset runs from the south end of a west or east edge and from the west
    end of a south or north edge."""
    pin = macro["pins"].get(name)
    if pin is None:
        misses.append(f"{name} is missing")
        return None
    on_side = [shape for shape in pin["shapes"] if side in edges_touched(shape, macro["size"])]
    if len(on_side) != 1:
        misses.append(f"{name} has {len(on_side)} shapes on the {side} edge, not one")
        return None
    layer, x1, y1, x2, y2 = on_side[0]
    centre = (y1 + y2) // 2 if side in ("west", "east") else (x1 + x2) // 2
    return layer, centre, (y2 - y1) if side in ("west", "east") else (x2 - x1)


def layer_text(layers):
    if len(set(layers)) == 1:
        return layers[0]
    even = set(layers[0::2])
    odd = set(layers[1::2])
    if len(even) == 1 and len(odd) == 1:
        return f"{even.pop()} (even bits), {odd.pop()} (odd bits)"
    return ", ".join(sorted(set(layers)))


def um(value):
    return f"{value / 1000:.3f}"


def offset_text(centres):
    if len(centres) == 1:
        return um(centres[0])
    return f"{um(centres[0])} (bit 0) to {um(centres[-1])} (bit {len(centres) - 1})"


def main():
    parser = argparse.ArgumentParser(description="reStructuredText table of the signal pins of an abstract")
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        macro = read_macro(args.lef)
    except (LefError, OSError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    misses = []
    rows = []
    expected = set()
    for names, width, sides in GROUPS:
        placed = []
        for name, side in zip(names, sides):
            bits = bit_names(name, width)
            expected.update(bits)
            placed.append([place(macro, bit, side, misses) for bit in bits])
        if any(item is None for column in placed for item in column):
            continue
        if len(placed) == 2 and placed[0] != placed[1]:
            misses.append(f"{names[1]} differs from {names[0]} in layer, offset or width")
            continue
        layers = [layer for layer, centre, width_nm in placed[0]]
        centres = [centre for layer, centre, width_nm in placed[0]]
        rows.append((", ".join(f"``{name}``" for name in names), ", ".join(sides),
                     layer_text(layers), offset_text(centres)))

    extra = sorted(set(macro["pins"]) - expected - set(SUPPLIES))
    if extra:
        misses.append("pins outside the port groups: " + " ".join(extra))
    for supply in SUPPLIES:
        if supply not in macro["pins"]:
            misses.append(f"{supply} is missing")
    if misses:
        for miss in misses:
            print(f"pin_table: {args.lef}: {miss}", file=sys.stderr)
        return 1

    width, height = macro["size"]
    print(f".. list-table:: Signal pins of the {width / 1000:g} x {height / 1000:g} um abstract, "
          "offsets of the pin centres in um")
    print("   :header-rows: 1")
    print()
    print("   * - Ports")
    print("     - Edge")
    print("     - Layer")
    print("     - Offset")
    for row in rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
