#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="Writes a DEF of placed cells, MASTER=COUNT each.")
parser.add_argument("path")
parser.add_argument("cells", nargs="+", metavar="MASTER=COUNT")
args = parser.parse_args()

masters = []
for item in args.cells:
    master, _, count = item.partition("=")
    masters += [master] * int(count)

lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN kangaroo_csi ;",
         "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 20000 ) ;", f"COMPONENTS {len(masters)} ;"]
for index, master in enumerate(masters):
    lines.append(f"- cell_{index} {master} + PLACED ( {216 * (index % 40)} {270 * (index // 40)} ) N ;")
lines += ["END COMPONENTS", "END DESIGN", ""]
with open(args.path, "w") as handle:
    handle.write("\n".join(lines))
