#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

PHYSICAL = (
    ("fill", re.compile(r"^FILLER")),
    ("tap", re.compile(r"^TAPCELL")),
    ("decap", re.compile(r"^DECAP")),
)
KIT_CELL = re.compile(r"_ASAP7_75t_([A-Za-z]+)$")
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
    "always", "initial", "function", "task", "generate", "specify", "primitive",
}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def def_masters(text):
    # Placed components only, since the share is of placed cells.
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    placed = collections.Counter()
    unplaced = 0
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        if re.search(r"\+\s*(PLACED|FIXED|COVER)\b", entry):
            placed[fields[2]] += 1
        else:
            unplaced += 1
    return placed, unplaced


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
        body = match.group(2)
        instances = collections.Counter()
        for statement in body.split(";"):
            found = re.match(
                r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
                statement, re.S)
            if found and found.group(1) not in KEYWORDS:
                instances[found.group(1)] += 1
        modules[match.group(1)] = instances
    if not modules:
        raise ValueError("no module in the netlist")

    # The top is the one module that no other instantiates.
    used = {name for instances in modules.values() for name in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {len(tops)}")

    flat = {}

    def expand(name):
        if name not in flat:
            total = collections.Counter()
            for master, count in modules[name].items():
                if master in modules:
                    for leaf, leaf_count in expand(master).items():
                        total[leaf] += count * leaf_count
                else:
                    total[master] += count
            flat[name] = total
        return flat[name]

    return expand(tops[0]), 0


def main():
    parser = argparse.ArgumentParser(
        description="Share of each threshold-voltage flavour among the placed standard cells.")
    parser.add_argument("layout", help="DEF or Verilog netlist (.gz allowed)")
    parser.add_argument("--flavour", action="append", metavar="NAME=SUFFIX",
                        help="cell name suffix of a flavour (default SLVT=_SL LVT=_L RVT=_R)")
    parser.add_argument("--capped", default="SLVT", help="flavour under the limit")
    parser.add_argument("--max-pct", type=float, default=28.0, help="limit on its share")
    args = parser.parse_args()

    suffixes = {}
    for item in args.flavour or ["SLVT=_SL", "LVT=_L", "RVT=_R"]:
        name, _, suffix = item.partition("=")
        suffixes[suffix.lstrip("_")] = name
    if args.capped not in suffixes.values():
        print(f"CHECK vt_share FAIL no suffix given for {args.capped}")
        return 1

    try:
        text = read_text(args.layout)
        is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) is not None
        masters, unplaced = def_masters(text) if is_def else verilog_masters(text)
    except (OSError, ValueError) as error:
        print(f"CHECK vt_share FAIL cannot read {args.layout}: {error}")
        return 1

    # COUNT BY FLAVOUR
    excluded = collections.Counter()
    flavours = collections.Counter()
    unknown = collections.Counter()
    for master, count in masters.items():
        kind = next((kind for kind, pattern in PHYSICAL if pattern.match(master)), None)
        if kind:
            excluded[kind] += count
            continue
        suffix = KIT_CELL.search(master)
        if not suffix:
            excluded["macro"] += count
        elif suffix.group(1) in suffixes:
            flavours[suffixes[suffix.group(1)]] += count
        else:
            unknown[master] += count

    cells = sum(flavours.values()) + sum(unknown.values())
    shares = " ".join(
        f"{name}={100.0 * flavours[name] / cells:.1f}%" if cells else f"{name}=n/a"
        for name in dict.fromkeys(suffixes.values()))
    left_out = " ".join(f"{kind}={excluded[kind]}" for kind in ("fill", "tap", "decap", "macro"))
    print(f"counted: standard cells without fill, tap and decap cells and macros; "
          f"left out {left_out}, unplaced={unplaced}")
    if unknown:
        print("no flavour known for: " + ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())))

    capped = 100.0 * flavours[args.capped] / cells if cells else 0.0
    passed = cells > 0 and not unknown and capped <= args.max_pct
    print(f"CHECK vt_share {'PASS' if passed else 'FAIL'} cells={cells} {shares} "
          f"limit_{args.capped}={args.max_pct:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
