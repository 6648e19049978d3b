#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "views"))
from lef_macro import LefError, read_macro  # noqa: E402

HEADER_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE")
SHOWN_SHAPES = 3


def header(path):
    """The MACRO statements that read_macro passes over, as {keyword: text}."""
    found = {}
    inside = False
    for raw in open(path):
        fields = raw.split("#", 1)[0].strip().rstrip(";").split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            inside = True
        elif inside and fields[0] in ("PIN", "OBS"):
            break
        elif inside and fields[0] in HEADER_KEYS:
            found[fields[0]] = " ".join(fields[1:])
    return found


def um(value):
    return f"{value / 1000:g}"


def shape_text(shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({um(x1)} {um(y1)}) ({um(x2)} {um(y2)})"


def shape_list(shapes):
    shown = [shape_text(shape) for shape in sorted(shapes)[:SHOWN_SHAPES]]
    more = len(shapes) - len(shown)
    return ", ".join(shown) + (f" and {more} more" if more > 0 else "")


def main():
    parser = argparse.ArgumentParser(description="Compares a candidate abstract with the reference release's.")
    parser.add_argument("reference", help="LEF of the reference release")
    parser.add_argument("candidate", help="LEF to check")
    args = parser.parse_args()

    macros = {}
    for role, path in (("reference", args.reference), ("candidate", args.candidate)):
        try:
            macros[role] = read_macro(path)
            macros[role]["header"] = header(path)
        except (LefError, OSError) as error:
            print(f"CHECK lef_compare FAIL cannot read the {role}: {error}")
            return 1
    reference, candidate = macros["reference"], macros["candidate"]
    misses = []

    # MACRO
    if candidate["name"] != reference["name"]:
        misses.append(f"macro {candidate['name']}, reference {reference['name']}")
    if candidate["size"] != reference["size"]:
        misses.append(f"size {um(candidate['size'][0])} x {um(candidate['size'][1])} um, "
                      f"reference {um(reference['size'][0])} x {um(reference['size'][1])} um")
    for key in HEADER_KEYS:
        ours, theirs = candidate["header"].get(key), reference["header"].get(key)
        if ours != theirs:
            misses.append(f"{key} {ours or '(none)'}, reference {theirs or '(none)'}")

    # PINS
    names = set(reference["pins"]) | set(candidate["pins"])
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    for name in sorted(names):
        if name not in candidate["pins"]:
            misses.append(f"pin {name} missing")
            continue
        if name not in reference["pins"]:
            misses.append(f"pin {name} not in the reference")
            continue
        ours, theirs = candidate["pins"][name], reference["pins"][name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                misses.append(f"pin {name} {key} {ours[key]}, reference {theirs[key]}")
        ours_shapes, theirs_shapes = Counter(ours["shapes"]), Counter(theirs["shapes"])
        if ours_shapes != theirs_shapes:
            layers = sorted({shape[0] for shape in ours_shapes}), sorted({shape[0] for shape in theirs_shapes})
            extra = list((ours_shapes - theirs_shapes).elements())
            lost = list((theirs_shapes - ours_shapes).elements())
            text = f"pin {name} shapes differ"
            if layers[0] != layers[1]:
                text += f", layers {'/'.join(layers[0])}, reference {'/'.join(layers[1])}"
            if lost:
                text += f", reference only: {shape_list(lost)}"
            if extra:
                text += f", candidate only: {shape_list(extra)}"
            misses.append(text)

    for miss in misses:
        print(f"miss: {miss}")
    verdict = "FAIL" if misses else "PASS"
    width, height = reference["size"]
    print(f"CHECK lef_compare {verdict} macro={reference['name']} size_um={um(width)}x{um(height)} "
          f"pins={len(reference['pins'])} shapes={shapes} differences={len(misses)}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
