#!/usr/bin/env python3
import argparse
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}


def sdc_derates(path):
    factors = {}
    for line in open(path):
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line)
        if match:
            factors[match.group(1)] = float(match.group(2))
    if set(factors) != {"early", "late"}:
        sys.exit(f"{path}: no global early and late set_timing_derate lines")
    return factors


def scale_numbers(text, factor):
    return re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda m: f"{float(m.group(0)) * factor:.2f}", text)


# laypnr's write_timing_model derates the setup and hold arcs but writes the
# delay arcs at nominal, early times in the groups with an sdf_cond and late
# times in the others. Their tables are scaled here by the SDC's early and late
# factors, which is exact while no path to an output passes a memory.
# scripts/views/check_output_cones.tcl checks that before the models are
# written.
def scale_group(lines, factors, counts):
    body = "".join(lines)
    kind = re.search(r"timing_type\s*:\s*(\w+)", body)
    if not kind or kind.group(1) not in DELAY_TYPES:
        return lines
    side = "early" if "sdf_cond" in body else "late"
    counts[side] += 1
    factor = factors[side]
    result = []
    in_delay = False
    for line in lines:
        stripped = line.strip()
        if re.match(r"cell_(rise|fall)\s*\(", stripped):
            in_delay = True
        elif in_delay and stripped.startswith("}"):
            in_delay = False
        elif in_delay and not stripped.startswith("index_"):
            line = re.sub(r'"([^"]*)"', lambda m: '"' + scale_numbers(m.group(1), factor) + '"', line)
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("model")
    parser.add_argument("output")
    args = parser.parse_args()

    factors = sdc_derates(args.sdc)
    counts = {"early": 0, "late": 0}
    output = []
    group = None
    depth = 0
    for line in open(args.model):
        if group is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            group = []
            depth = 0
        if group is None:
            output.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            output.extend(scale_group(group, factors, counts))
            group = None

    if counts["early"] == 0 or counts["early"] != counts["late"]:
        sys.exit(f"{args.model}: {counts['early']} early and {counts['late']} late delay groups, expected equal and more than 0")
    note = f"  /* Delay arcs scaled by {factors['early']} early and {factors['late']} late, as the SDC derates. */\n"
    for index, line in enumerate(output):
        if re.match(r"\s*library\s*\(", line):
            output.insert(index + 1, note)
            break
    open(args.output, "w").writelines(output)
    print(f"scaled {counts['early']} early and {counts['late']} late delay groups")


if __name__ == "__main__":
    main()
