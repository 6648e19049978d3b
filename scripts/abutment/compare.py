#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys

LIMIT_PS = 10.0
DELAY_LIMIT_PS = 0.5
BUDGET_KEYS = ("inputs_max", "inputs_min", "outputs_max", "outputs_min")


def read_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            continue
        values = []
        for text in fields[1:]:
            try:
                value = float(text)
            except ValueError:
                value = math.nan
            values.append(value if math.isfinite(value) else math.nan)
        slacks[fields[0]] = values
    return slacks


def read_budgets(path):
    values = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            values[fields[0]] = fields[1]
    budgets = {}
    for key in BUDGET_KEYS + ("arrival_ps",):
        try:
            value = float(values.get(key, "none"))
        except ValueError:
            value = math.nan
        budgets[key] = value if math.isfinite(value) else math.nan
    return budgets


def port_delays(path):
    """{(command, side, objects): (value, counted from registers)} of an SDC,
    and its path bounds {(command, from, to): (value, ignores clock latency)}."""
    text = open(path).read().replace("\\\n", " ")
    delays = {}
    bounds = {}
    for line in text.splitlines():
        line = line.strip()
        match = re.fullmatch(r"(set_max_delay|set_min_delay)\s+(.*)", line)
        if match:
            command, rest = match.groups()
            points = dict(re.findall(r"(-from|-to)\s+(\[[^\]]*\]|\$\w+)", rest))
            words = re.sub(r"(-from|-to)\s+(\[[^\]]*\]|\$\w+)", " ", rest).split()
            numbers = [word for word in words if re.fullmatch(r"-?[0-9.]+", word)]
            if len(numbers) != 1 or set(words) - set(numbers) - {"-ignore_clock_latency"}:
                raise ValueError(f"{path}: cannot read the bound: {line}")
            key = (command, points.get("-from", "*"), points.get("-to", "*"))
            if key in bounds:
                raise ValueError(f"{path}: {command} from {key[1]} to {key[2]} is set twice")
            bounds[key] = (float(numbers[0]), "-ignore_clock_latency" in words)
            continue
        match = re.fullmatch(r"(set_input_delay|set_output_delay)\s+(.*?)\s+(\[[^\]]*\]|\$\w+)", line)
        if not match:
            continue
        command, options, objects = match.groups()
        words = options.split()
        sides = [word for word in words if word in ("-max", "-min")] or ["-max", "-min"]
        numbers = [word for word in words if re.fullmatch(r"-?[0-9.]+", word)]
        if len(numbers) != 1:
            raise ValueError(f"{path}: no single delay in: {line}")
        for side in sides:
            key = (command, side, objects)
            if key in delays:
                raise ValueError(f"{path}: {command} {side} {objects} is set twice")
            delays[key] = (float(numbers[0]), any(word.startswith("{*}$") for word in words))
    return delays, bounds


def named_ports(objects):
    """The port names or patterns of a get_ports argument, or ["*"] for all
    outputs."""
    if objects == "[all_outputs]":
        return ["*"]
    match = re.fullmatch(r"\[get_ports \{?([^{}\[\]]*)\}?\]", objects)
    return match.group(1).split() if match else None


def expected_bound(key, value, ignores_latency, block, arrival):
    """The hand-off value of a block bound. One that ignores clock latency and
    ends at outputs whose delays count from the registers loses the arrival,
    because those delays shrink by it at the clk pin."""
    command, _, end = key
    if not ignores_latency or end == "*":
        return value
    ports = named_ports(end)
    if ports is None:
        raise ValueError(f"{command} to {end}: cannot tell which ports it ends at")
    side = "-max" if command == "set_max_delay" else "-min"
    moved = set()
    for (delay_command, delay_side, objects), (_, counted) in block.items():
        patterns = named_ports(objects)
        if delay_command != "set_output_delay" or delay_side != side or patterns is None:
            continue
        for port in ports:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                moved.add(counted)
    if len(moved) != 1:
        raise ValueError(f"{command} to {end}: {'no' if not moved else 'mixed'} {side} output delays")
    return value - arrival if moved.pop() else value


def check_delays(handoff_sdc, mode_sdc, arrival):
    """The hand-off delays and bounds against the block's moved to the clk pin
    by the measured arrival: (number of delays, largest offset in ps, number
    of bounds, largest offset in ps, misses)."""
    misses = []
    handoff, handoff_bounds = port_delays(handoff_sdc)
    block, block_bounds = port_delays(mode_sdc)
    for ours, theirs in ((handoff, block), (handoff_bounds, block_bounds)):
        for key in sorted(set(ours) ^ set(theirs)):
            where = "hand-off" if key in ours else "block"
            misses.append(f"{' '.join(key)} only in the {where} SDC")
    offset = 0.0
    for key in sorted(set(handoff) & set(block)):
        command, side, objects = key
        budget, counted_from_registers = block[key]
        expected = budget
        if counted_from_registers:
            expected = budget + arrival if command == "set_input_delay" else budget - arrival
        key_offset = abs(handoff[key][0] - expected)
        if not key_offset <= DELAY_LIMIT_PS:
            misses.append(f"{command} {side} {handoff[key][0]:g} on {objects}, expected {expected:.1f} "
                          f"from the budget {budget:g} and the arrival {arrival:.1f} ps")
        offset = max(offset, key_offset)
    bound_offset = 0.0
    for key in sorted(set(handoff_bounds) & set(block_bounds)):
        command, start, end = key
        value, ignores_latency = block_bounds[key]
        if handoff_bounds[key][1] != ignores_latency:
            misses.append(f"{command} from {start} to {end} differs from the block's in -ignore_clock_latency")
            continue
        expected = expected_bound(key, value, ignores_latency, block, arrival)
        key_offset = abs(handoff_bounds[key][0] - expected)
        if not key_offset <= DELAY_LIMIT_PS:
            misses.append(f"{command} {handoff_bounds[key][0]:g} from {start} to {end}, expected {expected:.1f} "
                          f"from the bound {value:g} and the arrival {arrival:.1f} ps")
        bound_offset = max(bound_offset, key_offset)
    return len(handoff), offset, len(handoff_bounds), bound_offset, misses


def check_budgets(corner, mode, handoff_sdc, mode_sdc, views):
    """Worst port-path slacks of one mode under its hand-off SDC, which must
    be met in every view, and the SDC's delays against the clock arrival that
    the flat view measured."""
    misses = []
    figures = []
    slacks = {}
    for item in views:
        view, _, path = item.partition("=")
        try:
            slacks[view] = read_budgets(path)
        except OSError as error:
            misses.append(f"cannot read the {view} slacks: {error}")
            slacks[view] = dict.fromkeys(BUDGET_KEYS + ("arrival_ps",), math.nan)
    for key in BUDGET_KEYS:
        for view, values in slacks.items():
            value = values[key]
            if math.isnan(value):
                misses.append(f"no {key} path in the {view} view")
            elif value < 0:
                misses.append(f"{key} {value:.1f} ps in the {view} view")
            figures.append(f"{key}_{view}={value:.1f}")

    arrival = slacks.get("flat", {}).get("arrival_ps", math.nan)
    count, offset, bounds, bound_offset = 0, math.nan, 0, math.nan
    if not 0 < arrival < 1000:
        misses.append(f"no clock arrival from the flat view ({arrival})")
    else:
        try:
            count, offset, bounds, bound_offset, delay_misses = check_delays(handoff_sdc, mode_sdc, arrival)
            misses += delay_misses
        except (OSError, ValueError) as error:
            misses.append(str(error))
        if not count:
            misses.append(f"no port delays in {handoff_sdc}")

    for miss in misses:
        print(f"miss: {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"CHECK handoff_budgets {verdict} corner={corner} mode={mode} arrival_ps={arrival:.1f} "
          f"delays={count} delay_offset_ps={offset:.2f} bounds={bounds} bound_offset_ps={bound_offset:.2f} "
          + " ".join(figures))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--budgets", nargs="+", action="append", default=[],
                        metavar="MODE HANDOFF_SDC MODE_SDC VIEW=FILE",
                        help="a mode, its hand-off and block SDCs, and the port-path slacks of each view")
    parser.add_argument("model")
    parser.add_argument("flat")
    args = parser.parse_args()

    model = read_slacks(args.model)
    flat = read_slacks(args.flat)
    misses = []
    if not model or set(model) != set(flat):
        misses.append(f"the model gives {len(model)} chain inputs and the flat netlists {len(flat)}, not the same")
    pins = sorted(set(model) & set(flat))
    for pin in pins:
        for index, check in enumerate(("setup", "hold")):
            if math.isnan(model[pin][index]) or math.isnan(flat[pin][index]):
                misses.append(f"no {check} path through {pin}")

    worst = {}
    diff = 0.0
    with open(args.report, "w") as report:
        report.write("pin\tsetup_model\tsetup_flat\thold_model\thold_flat\tdiff_ps\n")
        for pin in pins:
            pin_diff = max((abs(m - f) for m, f in zip(model[pin], flat[pin]) if not math.isnan(m - f)), default=math.nan)
            if pin_diff > LIMIT_PS:
                misses.append(f"model and flat differ by {pin_diff:.1f} ps at {pin}, more than {LIMIT_PS:.0f}")
            if pin_diff > diff:
                diff = pin_diff
            report.write(f"{pin}\t" + "\t".join(f"{value:.1f}" for pair in zip(model[pin], flat[pin]) for value in pair)
                         + f"\t{pin_diff:.1f}\n")
            for index, check in enumerate(("setup", "hold")):
                for view, slacks in (("model", model), ("flat", flat)):
                    key = f"{check}_{view}"
                    value = slacks[pin][index]
                    if math.isnan(value):
                        continue
                    if key not in worst or value < worst[key][0]:
                        worst[key] = (value, pin)

    for key in ("setup_model", "setup_flat", "hold_model", "hold_flat"):
        if key not in worst:
            worst[key] = (math.nan, "")
        elif worst[key][0] < 0:
            misses.append(f"{key} {worst[key][0]:.1f} ps at {worst[key][1]}")

    for miss in misses:
        print(f"miss: {miss}")
    verdict = "FAIL" if misses else "PASS"
    figures = " ".join(f"{key}={worst[key][0]:.1f}" for key in ("setup_model", "setup_flat", "hold_model", "hold_flat"))
    print(f"CHECK abutment {verdict} corner={args.corner} {figures} diff_ps={diff:.1f}")
    status = 1 if misses else 0
    for item in args.budgets:
        if len(item) < 4 or any("=" in word for word in item[:3]):
            parser.error("--budgets needs MODE HANDOFF_SDC MODE_SDC VIEW=FILE...")
        status |= check_budgets(args.corner, *item[:3], item[3:])
    return status


if __name__ == "__main__":
    sys.exit(main())
