#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

PURPOSES = ("pipeline", "storage", "state")

# Units in the order of the table, each a list of module names
UNITS = [
    ("csi_lane", "lanes", ["csi_lane"]),
    ("csi_mgs", "update unit", ["csi_mgs"]),
    ("csi_residual", "residual slices", ["csi_residual"]),
    ("csi_report", "report formatter", ["csi_report"]),
    ("csi_pipe", "distance pipelines", ["csi_pipe"]),
    ("csi_select", "selection", ["csi_select"]),
    ("csi_bank_pair", "bank pairs", ["csi_bank_pair"]),
    ("csi_ingest", "ingest", ["csi_ingest"]),
    ("csi_inter", "intermediate access", ["csi_inter"]),
    ("csi_chain", "chain registers", ["csi_chain"]),
    ("csi_control", "control", ["csi_control"]),
    ("csi_reset", "reset", ["csi_reset", "sync_cell", "reset_mux", "kangaroo_csi"]),
    ("clock_gate", "clock gates", ["clock_gate"]),
]
MEMORIES = ["sram_256x64", "sram_128x64"]

# Planned cell counts, a residual slice's per instance
PLAN_CELLS = {"csi_mgs": 24000, "csi_residual": 5000, "csi_report": 8000}

# Products this narrow, or with a one- or two-bit operand, compute an index
INDEX_WIDTH = 4

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def base_module(name):
    name = name.lstrip("\\")
    name = name.split("$")[0]
    return name.split("__")[0]


def read_stat(path):
    """Module sections of the cell report: cells, flops, area, submodules."""
    modules = {}
    current = None
    in_submodules = False
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^=== (.+) ===$", line.strip())
            if header:
                name = header.group(1)
                if name == "design hierarchy":
                    current = None
                    continue
                current = {"cells": 0, "flops": 0, "area": 0.0, "sub": {}}
                modules[name] = current
                in_submodules = False
                continue
            if current is None:
                continue
            fields = line.split()
            if re.match(r"^\d+\s+-\s+submodules$", line.strip()):
                in_submodules = True
                continue
            if in_submodules and len(fields) == 3 and fields[1] == "-":
                current["sub"][fields[2]] = int(fields[0])
                continue
            area = re.match(r"^Chip area for module '\\?(.+)': ([0-9.]+)$", line.strip())
            if area:
                current["area"] = float(area.group(2))
                continue
            if len(fields) == 3 and fields[0].isdigit() and re.match(r"^[0-9.]+$", fields[1]):
                if fields[2] == "cells":
                    continue
                current["cells"] += int(fields[0])
                if FLOP.match(fields[2]) and not fields[2].startswith("ICG"):
                    current["flops"] += int(fields[0])
    return modules


def instance_counts(modules, top):
    counts = collections.Counter()

    def walk(name, times):
        counts[name] += times
        for child, number in modules[name]["sub"].items():
            walk(child, times * number)

    walk(top, 1)
    return counts


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_instances(rtl_files):
    """Instance name to module name, for each module of the RTL."""
    sources = {}
    for path in rtl_files:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            sources[match.group(1)] = match.group(2)
    instances = {}
    for module, body in sources.items():
        table = {}
        for match in re.finditer(r"\b(\w+)\s*(#\s*\()?", body):
            kind = match.group(1)
            if kind not in sources:
                continue
            position = match.end()
            if match.group(2):
                depth = 1
                while depth and position < len(body):
                    depth += {"(": 1, ")": -1}.get(body[position], 0)
                    position += 1
            name = re.match(r"\s*(\w+)\s*\(", body[position:])
            if name:
                table[name.group(1)] = kind
        instances[module] = table
    return instances


def split_path(path):
    """Path components with their indices removed."""
    parts = []
    for part in re.findall(r"(?:[^.\[]|\[[^\]]*\])+", path):
        parts.append(re.sub(r"\[[^\]]*\]", "", part))
    return parts


def read_registers(netlist, instances, top):
    """Flops of the flat netlist as (instance path, module, register name)."""
    registers = []
    pattern = re.compile(r"^\s*(DFF\w+|SDF\w+)\s+(\\\S+|\S+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            name = match.group(2).lstrip("\\")
            name = re.sub(r"\$_\w+$", "", name)
            raw = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)
            module = top
            path = []
            scope = []
            for part in raw:
                bare = re.sub(r"\[[^\]]*\]", "", part)
                kind = instances.get(module, {}).get(bare)
                if kind is not None:
                    path.extend(scope + [part])
                    scope = []
                    module = kind
                else:
                    scope.append(part)
            register = ".".join(re.sub(r"\[[^\]]*\]", "", part) for part in scope)
            registers.append((".".join(path), module, register))
    return registers


def read_rules(path):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[2] not in PURPOSES:
                sys.exit(f"{path}:{number}: expected module, pattern, purpose, reason")
            rules.append(fields)
    return rules


def classify(module, register, rules):
    for rule_module, pattern, purpose, _ in rules:
        if rule_module == module and fnmatch.fnmatchcase(register, pattern):
            return purpose
    return None


def elaborate_multipliers(rtl_files, top, liberty_files, yosys):
    """Multiplier cells of the elaborated RTL, by source module."""
    with tempfile.TemporaryDirectory() as folder:
        dump = os.path.join(folder, "mul.il")
        script = os.path.join(folder, "mul.ys")
        with open(script, "w") as handle:
            for lib in liberty_files:
                handle.write(f"read_liberty -lib {lib}\n")
            handle.write("read_slang " + " ".join(rtl_files) + "\n")
            handle.write(f"hierarchy -top {top}\n")
            handle.write("proc\nopt_expr\nopt_clean\nwreduce\n")
            handle.write(f"tee -q -o {dump} dump t:$mul\n")
        result = subprocess.run([yosys, "-q", "-s", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.stderr.write(result.stdout + result.stderr)
            sys.exit("elaboration failed")
        with open(dump) as handle:
            text = handle.read()
    # A product split into a high and a low part of its second operand
    # elaborates as two cells that share the first operand and the signal of
    # the second, and the low part carries a zero pad.
    parts = collections.defaultdict(list)
    source = None
    cell = None
    for line in text.splitlines():
        fields = line.split()
        if fields[:2] == ["attribute", "\\src"]:
            source = fields[2].strip('"')
        elif fields[:2] == ["cell", "$mul"]:
            cell = {"source": source}
        elif cell is not None and fields[:1] == ["parameter"] and len(fields) == 3:
            cell[fields[1].lstrip("\\")] = fields[2]
        elif cell is not None and fields[:2] == ["connect", "\\A"]:
            cell["a"] = " ".join(fields[2:])
        elif cell is not None and fields[:2] == ["connect", "\\B"]:
            names = re.findall(r"\\\S+", line)
            cell["b"] = names[0] if names else " ".join(fields[2:])
            cell["pad"] = "1'0" in line
        elif cell is not None and fields == ["end"]:
            module = os.path.splitext(os.path.basename(cell["source"].split(":")[0]))[0]
            parts[(module, cell["a"], cell["b"])].append(cell)
            cell = None
    multipliers = []
    for (module, _, _), cells in parts.items():
        highs = [c for c in cells if not c["pad"]]
        lows = [c for c in cells if c["pad"]]
        a_width = int(cells[0]["A_WIDTH"])
        if len(highs) == len(lows):
            for high, low in zip(highs, lows):
                multipliers.append((module, a_width, int(high["B_WIDTH"]) + int(low["B_WIDTH"]) - 1))
        else:
            for part in cells:
                multipliers.append((module, a_width, int(part["B_WIDTH"])))
    return multipliers


def format_multipliers(entries):
    counts = collections.Counter(entries)
    return ", ".join(f"{n} x {a}x{b}" for (a, b), n in sorted(counts.items(), key=lambda item: (-item[0][0] * item[0][1], item[0])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--top", default="kangaroo_csi")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--output", required=True)
    parser.add_argument("--registers", help="per-register listing")
    parser.add_argument("rtl", nargs="+")
    arguments = parser.parse_args()

    modules = read_stat(arguments.stat)
    counts = instance_counts(modules, arguments.top)
    instances = read_instances(arguments.rtl)
    registers = read_registers(arguments.netlist, instances, arguments.top)
    rules = read_rules(arguments.rules)

    # CLASSIFY REGISTERS
    unclassified = collections.Counter()
    bits = collections.defaultdict(collections.Counter)
    names = collections.defaultdict(set)
    listing = collections.Counter()
    for path, module, register in registers:
        purpose = classify(module, register, rules)
        if purpose is None:
            unclassified[(module, register)] += 1
            continue
        bits[module][purpose] += 1
        names[module].add((path, register))
        listing[(module, register, purpose)] += 1
    if unclassified:
        for (module, register), number in sorted(unclassified.items()):
            sys.stderr.write(f"unclassified register: {module} {register} ({number} bits)\n")
        sys.exit(f"{len(unclassified)} registers match no rule in {arguments.rules}")

    if arguments.registers:
        with open(arguments.registers, "w") as handle:
            for (module, register, purpose), number in sorted(listing.items()):
                handle.write(f"{module}\t{register}\t{purpose}\t{number}\n")

    # PER-MODULE FIGURES
    per_module = collections.defaultdict(lambda: {"instances": 0, "cells": 0, "flops": 0, "area": 0.0})
    for name, section in modules.items():
        module = base_module(name)
        times = counts.get(name, 0)
        per_module[module]["instances"] += times
        per_module[module]["cells"] += section["cells"] * times
        per_module[module]["flops"] += section["flops"] * times
        per_module[module]["area"] += section["area"] * times

    for module, figures in per_module.items():
        netlist_flops = sum(bits[module].values())
        if figures["flops"] != netlist_flops:
            sys.exit(f"{module}: {figures['flops']} flops in the cell report, {netlist_flops} in the netlist")

    multipliers = collections.defaultdict(list)
    index_multipliers = collections.Counter()
    for module, a_width, b_width in elaborate_multipliers(arguments.rtl, arguments.top, arguments.liberty, arguments.yosys):
        if max(a_width, b_width) <= INDEX_WIDTH or min(a_width, b_width) <= 2:
            index_multipliers[module] += 1
        else:
            multipliers[module].append((a_width, b_width))
    if not multipliers:
        sys.exit("the elaboration found no multiplier")

    # TABLE
    rows = []
    total = collections.Counter()
    listed = set()
    for key, title, members in UNITS:
        row = collections.Counter()
        unit_registers = 0
        for module in members:
            listed.add(module)
            figures = per_module.get(module)
            if figures is None:
                continue
            if module == key:
                row["instances"] = figures["instances"]
            row["cells"] += figures["cells"]
            row["area"] += figures["area"]
            for purpose in PURPOSES:
                row[purpose] += bits[module][purpose]
            unit_registers += len(names[module])
        row["registers"] = unit_registers
        row["flops"] = sum(row[purpose] for purpose in PURPOSES)
        products = []
        indexes = 0
        for module in members:
            products += multipliers.get(module, [])
            indexes += index_multipliers.get(module, 0)
        rows.append((key, title, row, format_multipliers(products), indexes))
        for field in ("cells", "area", "registers", "flops") + PURPOSES:
            total[field] += row[field]
    missing = set(per_module) - listed - set(MEMORIES)
    if missing:
        sys.exit("modules in no unit: " + ", ".join(sorted(missing)))

    memory_area = sum(per_module[m]["area"] for m in MEMORIES if m in per_module)
    memory_count = sum(per_module[m]["instances"] for m in MEMORIES if m in per_module)

    with open(arguments.output, "w") as handle:
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        header = ["Unit", "Module", "Instances", "Cells", "Plan (cells)", "Registers", "Bits",
                  "Pipeline", "Storage", "State", "Multipliers (operand widths)", "Area (um2)"]
        handle.write("   * - " + "\n     - ".join(header) + "\n")
        for key, title, row, products, indexes in rows:
            plan = f"{PLAN_CELLS[key]:,}" if key in PLAN_CELLS else ""
            if key in PLAN_CELLS and key == "csi_residual":
                plan = f"{PLAN_CELLS[key] * row['instances']:,}"
            if indexes:
                products = (products + ", " if products else "") + f"{indexes} index"
            cells = [title, key, str(row["instances"]), f"{row['cells']:,}", plan,
                     f"{row['registers']:,}", f"{row['flops']:,}", f"{row['pipeline']:,}",
                     f"{row['storage']:,}", f"{row['state']:,}", products, f"{row['area']:,.1f}"]
            handle.write("   * - " + "\n     - ".join(cells) + "\n")
        cells = ["standard cells", "", "", f"{total['cells']:,}", "", f"{total['registers']:,}",
                 f"{total['flops']:,}", f"{total['pipeline']:,}", f"{total['storage']:,}",
                 f"{total['state']:,}", "", f"{total['area']:,.1f}"]
        handle.write("   * - " + "\n     - ".join(cells) + "\n")
        cells = ["memories", "sram_256x64, sram_128x64", str(memory_count), "", "", "", "", "", "", "", "",
                 f"{memory_area:,.1f}"]
        handle.write("   * - " + "\n     - ".join(cells) + "\n")
    print(f"wrote {arguments.output}: {total['flops']:,} register bits, "
          f"{total['area']:,.1f} um2 of standard cells, {total['area'] + memory_area:,.1f} um2 with memories")


if __name__ == "__main__":
    main()
