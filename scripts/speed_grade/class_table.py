#!/usr/bin/env python3
"""Table of timing paths by class from path_classes.tcl's output.

A class is the pair (start unit, end unit). For each class the table gives
the failing endpoints, the worst slack, and the worst path's depth in cells,
its cell and wire delay. With --before, a second file's worst slack per class
is shown beside it, so that one table gives a change's effect.
"""
import argparse
import csv
import sys
from collections import defaultdict


def load(path):
    classes = defaultdict(list)
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"class_table: cannot read {path}: {error}")
    if not rows:
        sys.exit(f"class_table: no paths in {path}")
    for row in rows:
        try:
            row["slack"] = float(row["slack_ps"])
            row["cells_n"] = int(row["cells"])
            row["net"] = float(row["net_ps"])
            row["cell"] = float(row["cell_ps"])
        except (KeyError, ValueError) as error:
            sys.exit(f"class_table: unparsed row in {path}: {row} ({error})")
        classes[(row["start_unit"], row["end_unit"])].append(row)
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="TSV from path_classes.tcl")
    parser.add_argument("--before", help="TSV of the earlier layout, for a before-and-after column")
    parser.add_argument("--rst", action="store_true", help="write a reStructuredText list-table")
    parser.add_argument("--limit", type=int, default=40, help="most classes shown")
    args = parser.parse_args()
    classes = load(args.paths)
    before = load(args.before) if args.before else {}
    order = sorted(classes, key=lambda key: min(r["slack"] for r in classes[key]))
    header = ["start unit", "end unit", "ends", "worst ps"]
    if args.before:
        header.insert(3, "worst before ps")
        header.insert(3, "ends before")
    header += ["cells", "cell ps", "wire ps", "worst path"]
    rows = []
    for key in order[: args.limit]:
        worst = min(classes[key], key=lambda r: r["slack"])
        row = [key[0], key[1], str(len(classes[key])), f"{worst['slack']:.1f}"]
        if args.before:
            old = before.get(key, [])
            row.insert(3, f"{min(r['slack'] for r in old):.1f}" if old else "-")
            row.insert(3, str(len(old)))
        row += [str(worst["cells_n"]), f"{worst['cell']:.0f}", f"{worst['net']:.0f}",
                f"{worst['start']} to {worst['end']}"]
        rows.append(row)
    total = sum(len(v) for v in classes.values())
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for line in [header] + rows:
            print("   * - " + "\n     - ".join(f"``{c}``" if " to " in c else c for c in line))
        print(f"\n{total} endpoints in {len(classes)} classes.")
    else:
        print("\t".join(header))
        for row in rows:
            print("\t".join(row))
        print(f"# {total} endpoints in {len(classes)} classes")


if __name__ == "__main__":
    main()
