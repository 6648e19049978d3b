#!/usr/bin/env python3
"""Compare a derivative's limits file with the release limits.

The two files, read as TOML, must be equal but for the allowed differences:
the period of the clock of the functional mode (a speed grade) or the die-area
goal (an area derivative), each of which must then take the given value.
Comments and layout do not count. Prints one line per difference and exits 1
on any; exits 0 only when the allowed differences are there and nothing else
differs.
"""
import argparse
import copy
import sys
import tomllib

CHECK = "limits_grade"


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"CHECK {CHECK} FAIL cannot read {path}: {error}")


def functional_clocks(data, path):
    clocks = [c for c in data.get("timing", {}).get("clock", []) if c.get("modes") == ["func"]]
    if len(clocks) != 1:
        sys.exit(f"CHECK {CHECK} FAIL {path} has {len(clocks)} clocks of the functional mode alone, not 1")
    return clocks[0]


def die_area_goals(data, path):
    goals = [g for g in data.get("goal", []) if g.get("figure") == "die_area_um2"]
    if len(goals) != 1:
        sys.exit(f"CHECK {CHECK} FAIL {path} has {len(goals)} die-area goals, not 1")
    return goals[0]


def differences(left, right, where=""):
    if isinstance(left, dict) and isinstance(right, dict):
        for key in sorted(set(left) | set(right)):
            if key not in left or key not in right:
                yield f"{where}.{key}: only in {'release' if key in left else 'derivative'}"
            else:
                yield from differences(left[key], right[key], f"{where}.{key}")
    elif isinstance(left, list) and isinstance(right, list):
        if len(left) != len(right):
            yield f"{where}: {len(left)} entries against {len(right)}"
        for index, (a, b) in enumerate(zip(left, right)):
            yield from differences(a, b, f"{where}[{index}]")
    elif type(left) is not type(right) or left != right:
        yield f"{where}: {left!r} against {right!r}"


def main():
    global CHECK
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="the release limits file")
    parser.add_argument("derivative", help="the derivative's limits file")
    parser.add_argument("--period-ns", type=float, help="the derivative's functional period")
    parser.add_argument("--die-area-max", type=float, help="the derivative's die-area goal, an upper bound alone")
    args = parser.parse_args()
    if args.period_ns is None and args.die_area_max is None:
        parser.error("give --period-ns, --die-area-max or both")
    CHECK = "limits_grade" if args.die_area_max is None else "limits_area"
    release, derivative = load(args.release), load(args.derivative)
    restored = copy.deepcopy(derivative)
    allowed = []

    if args.period_ns is not None:
        period = functional_clocks(derivative, args.derivative).get("period_ns")
        if period != args.period_ns:
            print(f"CHECK {CHECK} FAIL functional period {period!r} ns, want {args.period_ns}")
            return 1
        functional_clocks(restored, args.derivative)["period_ns"] = functional_clocks(release, args.release).get("period_ns")
        allowed.append(f"functional period {period} ns")

    if args.die_area_max is not None:
        goal = die_area_goals(derivative, args.derivative)
        if goal != {"figure": "die_area_um2", "max": args.die_area_max}:
            print(f"CHECK {CHECK} FAIL die-area goal {goal!r}, want max {args.die_area_max} alone")
            return 1
        restored_goal = die_area_goals(restored, args.derivative)
        restored_goal.clear()
        restored_goal.update(die_area_goals(release, args.release))
        allowed.append(f"die area at most {args.die_area_max:g} um2")

    # The derivative with the release's values restored must equal the release.
    found = list(differences(release, restored))
    for line in found:
        print(f"  difference {line}")
    if found:
        print(f"CHECK {CHECK} FAIL {len(found)} differences beside the allowed ones")
        return 1
    print(f"CHECK {CHECK} PASS {', '.join(allowed)}, nothing else differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
