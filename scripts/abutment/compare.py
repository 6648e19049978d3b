#!/usr/bin/env python3
import argparse
import math
import sys

LIMIT_PS = 10.0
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


def check_budgets(corner, paths):
    """Worst port-path slacks under the hand-off SDC, which must be met in
    both views."""
    misses = []
    figures = []
    for view, path in zip(("model", "flat"), paths):
        values = {}
        for line in open(path):
            fields = line.split()
            if len(fields) == 2:
                values[fields[0]] = fields[1]
        for key in BUDGET_KEYS:
            try:
                value = float(values.get(key, "none"))
            except ValueError:
                value = math.nan
            if math.isnan(value):
                misses.append(f"no {key} path in the {view} view")
            elif value < 0:
                misses.append(f"{key} {value:.1f} ps in the {view} view")
            figures.append(f"{key}_{view}={value:.1f}")
    for miss in misses:
        print(f"miss: {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"CHECK handoff_budgets {verdict} corner={corner} " + " ".join(figures))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--budgets", nargs=2, metavar=("MODEL", "FLAT"),
                        help="worst port-path slacks of each view")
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
    if args.budgets:
        status |= check_budgets(args.corner, args.budgets)
    return status


if __name__ == "__main__":
    sys.exit(main())
