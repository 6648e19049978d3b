#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from pathlib import Path

# A stage goes only if every hop that its removal merges keeps at least this
# much setup slack, before any credit for a shorter core.
MARGIN_PS = 150.0


class InputError(Exception):
    pass


# RTL
def read_pipes(path):
    text = Path(path).read_text()
    stages = {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+_PIPE)\s*=\s*(\d+)\s*;", text)}
    pipes = {}
    for width, count, kind in re.findall(
            r"csi_pipe\s*#\(\s*\.WIDTH\s*\(\s*(\d+)\s*\)\s*,\s*\.STAGES\s*\(\s*(\w+)\s*\)\s*\)\s*u_(\w+)_pipe\b", text):
        if not count.isdigit() and count not in stages:
            raise InputError(f"{path}: stage count {count} of u_{kind}_pipe is not a localparam of the top")
        pipes[kind] = (int(width), int(count) if count.isdigit() else stages[count])
    if not pipes:
        raise InputError(f"{path}: no csi_pipe instance")
    return pipes


# TIMER LOG
def read_log(path):
    groups, paths, places = {}, {}, {}
    done = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PIPE_TIMING" and fields[1:2] == ["FAIL"]:
            raise InputError(f"{path}:{number}: {line}")
        if fields[0] == "PIPE_TIMING" and fields[1:2] == ["DONE"]:
            done = True
        elif fields[0] == "GROUP":
            groups[fields[1]] = int(fields[2])
        elif fields[0] == "PATH":
            if len(fields) != 11:
                raise InputError(f"{path}:{number}: unparsed path line")
            launch, cq, arrival, slack, cell, wire = (float(value) for value in fields[5:])
            paths[(fields[1], fields[2])] = dict(start=fields[3], end=fields[4], launch=launch, cq=cq,
                                                 arrival=arrival, slack=slack, cell=cell, wire=wire,
                                                 data=arrival - launch)
        elif fields[0] == "PLACE":
            places[fields[1]] = tuple(float(value) for value in fields[2:6])
    if not done:
        raise InputError(f"{path}: the timer did not finish")
    for key in groups:
        for direction in ("in", "out"):
            if (key, direction) not in paths:
                raise InputError(f"{path}: no path {direction} of {key}")
    return groups, paths, places


# ESTIMATE
# Hops of a pipe with k stages: into stage 0, then out of each stage. Merging
# hops keeps the launch of the first, the tightest required time of the set,
# and each hop's delay after its own clock-to-output.
def merged_slack(hops):
    available = min(hop["data"] + hop["slack"] for hop in hops)
    return available - hops[0]["cq"] - sum(hop["data"] - hop["cq"] for hop in hops)


def best_keeping(hops, kept_count):
    registers = len(hops) - 1
    best = None
    for kept in itertools.combinations(range(1, registers + 1), kept_count):
        bounds = [0, *kept, registers + 1]
        segments = [hops[low:high] for low, high in zip(bounds, bounds[1:])]
        merged = [merged_slack(segment) for segment in segments if len(segment) > 1]
        worst = min(merged) if merged else None
        if best is None or (worst is not None and (best[0] is None or worst > best[0])):
            best = (worst, kept)
    return best


def main():
    parser = argparse.ArgumentParser(description="Stage table of the distance pipes from the timer's worst paths.")
    parser.add_argument("--rtl", required=True, help="top RTL with the csi_pipe instances")
    parser.add_argument("--widths", action="store_true", help="print each pipe's width for the timer and stop")
    parser.add_argument("--log")
    parser.add_argument("--layout", default="", help="layout folder, for the table's title")
    parser.add_argument("--output")
    args = parser.parse_args()

    pipes = read_pipes(args.rtl)
    if args.widths:
        print(" ".join(f"{kind} {width}" for kind, (width, _) in sorted(pipes.items())))
        return
    if not args.log or not args.output:
        raise InputError("--log and --output are needed without --widths")
    groups, paths, places = read_log(args.log)

    # STAGES AGAINST THE RTL
    units = sorted({key.rsplit(".", 2)[0] for key in groups if not key.startswith("chain.")})
    for unit in units:
        for kind, (_, stages) in pipes.items():
            found = sorted(key for key in groups if key.startswith(f"{unit}.{kind}.s"))
            if found and len(found) != stages:
                raise InputError(f"{unit}.{kind}: {len(found)} stage groups, the RTL has {stages}")

    lines = [f"Layout {args.layout}, worst setup path into and out of each register group, times in ps.",
             "data = start register's clock pin (or input port) to the end pin; cell and wire = its arcs.",
             "",
             f"{'pipe.stage':28s} {'dir':3s} {'from':60s} {'to':60s} {'arrival':>8s} {'data':>6s} "
             f"{'cell':>6s} {'wire':>5s} {'slack':>6s}"]
    for (key, direction), path in sorted(paths.items()):
        lines.append(f"{key:28s} {direction:3s} {path['start']:60s} {path['end']:60s} {path['arrival']:8.1f} "
                     f"{path['data']:6.1f} {path['cell']:6.1f} {path['wire']:5.1f} {path['slack']:6.1f}")

    lines += ["", "Register groups (x and y in um)"]
    for key, (x_low, x_mean, x_high, y_mean) in sorted(places.items()):
        lines.append(f"  {key:28s} x {x_low:6.1f} .. {x_high:6.1f} (mean {x_mean:6.1f}), y mean {y_mean:5.1f}")

    lines += ["", f"Stages needed: the fewest kept with every merged hop at {MARGIN_PS:.0f} ps or more "
                  "(slack of the worst merged hop for each count kept)"]
    for unit in units:
        for kind, (_, stages) in sorted(pipes.items()):
            if stages == 0:
                continue
            keys = [f"{unit}.{kind}.s{stage}" for stage in range(stages)]
            if not all(key in groups for key in keys):
                continue
            hops = [paths[(keys[0], "in")]] + [paths[(key, "out")] for key in keys]
            figures = []
            needed = stages
            for kept in range(stages):
                worst, where = best_keeping(hops, kept)
                place = ",".join(f"s{register - 1}" for register in where) or "none"
                figures.append(f"keep {kept} ({place}) {worst:7.1f}")
                if worst >= MARGIN_PS and needed == stages:
                    needed = kept
            slacks = " ".join(f"{path['slack']:6.1f}" for path in hops)
            lines.append(f"  {unit + '.' + kind:28s} hops {slacks} | {'; '.join(figures)} -> {needed} of {stages}")
    for kind, (_, stages) in sorted(pipes.items()):
        if stages == 0:
            lines.append(f"  {kind} pipes have no stage in this RTL")

    if ("chain.copy", "in") in paths:
        hops = [paths[("chain.copy", "in")], paths[("chain.copy", "out")]]
        lines.append(f"  ingest copy: hops {hops[0]['slack']:.1f} {hops[1]['slack']:.1f}, "
                     f"merged without the copy register {merged_slack(hops):.1f}")

    text = "\n".join(lines) + "\n"
    Path(args.output).write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"PIPE_TABLE FAIL {error}", file=sys.stderr)
        sys.exit(1)
