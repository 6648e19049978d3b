#!/usr/bin/env python3
"""Compare a speed grade's limits file with the release limits.

The two files, read as TOML, must be equal but for the period of the clock
of the functional mode, which must be the given value. Comments and layout
do not count. Prints one line per difference and exits 1 on any; exits 0 only
when the one allowed difference is there and nothing else differs.
"""
import argparse
import copy
import sys
import tomllib


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"CHECK limits_grade FAIL cannot read {path}: {error}")


def functional_clocks(data, path):
    clocks = [c for c in data.get("timing", {}).get("clock", []) if c.get("modes") == ["func"]]
    if len(clocks) != 1:
        sys.exit(f"CHECK limits_grade FAIL {path} has {len(clocks)} clocks of the functional mode alone, not 1")
    return clocks[0]


def differences(left, right, where=""):
    if isinstance(left, dict) and isinstance(right, dict):
        for key in sorted(set(left) | set(right)):
            if key not in left or key not in right:
                yield f"{where}.{key}: only in {'release' if key in left else 'grade'}"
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
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="the release limits file")
    parser.add_argument("grade", help="the speed grade's limits file")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's functional period")
    args = parser.parse_args()
    release, grade = load(args.release), load(args.grade)
    period = functional_clocks(grade, args.grade).get("period_ns")
    if period != args.period_ns:
        print(f"CHECK limits_grade FAIL functional period {period!r} ns, want {args.period_ns}")
        return 1
    # The grade with the release's period must equal the release.
    restored = copy.deepcopy(grade)
    functional_clocks(restored, args.grade)["period_ns"] = functional_clocks(release, args.release).get("period_ns")
    found = list(differences(release, restored))
    for line in found:
        print(f"  difference {line}")
    if found:
        print(f"CHECK limits_grade FAIL {len(found)} differences beside the functional period")
        return 1
    print(f"CHECK limits_grade PASS functional period {period} ns, nothing else differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
