#!/usr/bin/env python3
import argparse
import math
import os
import shutil
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LIMIT_PS = 10.0
HEADER = ["register_clock_pin", "role", "latency_ps", "offset_ps"]
ROLES = ("capture", "launch")
TIMEOUT_S = 3600


class TableError(Exception):
    pass


def table_path(folder, corner):
    return os.path.join(folder, f"clock_{corner}_chain_registers.tsv")


def read_table(path):
    """{register clock pin: (role, latency, block mean)} of one clock check
    table. A netlist read by the timer escapes the brackets of register names
    and a DEF does not, so the escapes are dropped."""
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise TableError(f"{path}: header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 4 or fields[1] not in ROLES:
                raise ValueError
            latency, offset = float(fields[2]), float(fields[3])
            if not (math.isfinite(latency) and math.isfinite(offset)):
                raise ValueError
        except ValueError:
            raise TableError(f"{path}:{number}: cannot read: {line}")
        name = fields[0].replace("\\", "")
        if name in rows:
            raise TableError(f"{path}:{number}: {name} listed twice")
        rows[name] = (fields[1], latency, latency - offset)
    for role in ROLES:
        if not any(row[0] == role for row in rows.values()):
            raise TableError(f"{path}: no {role} register")
    return rows


def run_clock_checks(layout, spef, sdc, folder, corners):
    """The clock check at each corner into a fresh folder. Its verdict is not
    this check's, so only a missing table counts, and the log says why."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clock.sh")
    command = [os.path.abspath(path) for path in (layout, spef, sdc)]
    notes = []
    for corner in corners:
        # The check and its timer run in a session of their own, so that a
        # time-out stops the timer too.
        process = subprocess.Popen([script, corner] + command, env=dict(os.environ, CHECK_LOG_DIR=folder),
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        try:
            output, _ = process.communicate(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.communicate()
            output = f"CHECK clock FAIL corner={corner} timed out after {TIMEOUT_S} s\n"
            if os.path.exists(table_path(folder, corner)):
                os.remove(table_path(folder, corner))
        lines = [line for line in output.splitlines() if line.startswith("CHECK clock")]
        notes.append(lines[-1] if lines else f"CHECK clock corner={corner}: no result")
    return notes


def main():
    parser = argparse.ArgumentParser(
        description="Compares the chain port registers' clock arrival of a candidate layout with the reference's.")
    for role in ("reference", "candidate"):
        group = parser.add_mutually_exclusive_group(required=True)
        group.add_argument(f"--{role}", nargs=3, metavar=("LAYOUT", "SPEF", "SDC"),
                           help="DEF or netlist with its parasitics and functional SDC, timed here")
        group.add_argument(f"--{role}-tables", metavar="FOLDER",
                           help="clock check tables (clock_CORNER_chain_registers.tsv) already written")
    parser.add_argument("--work", default="build/checks/chain_clock", help="folder for the clock checks' tables")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    args = parser.parse_args()

    # ARRIVALS
    # The clock check writes every chain port register's latency, the
    # midpoint of its early and late arrival, with the block's mean.
    folders = {}
    jobs = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        for role in ("reference", "candidate"):
            given = getattr(args, role)
            if given:
                folders[role] = os.path.abspath(os.path.join(args.work, role))
                jobs[role] = pool.submit(run_clock_checks, *given, folders[role], args.corners)
            else:
                folders[role] = getattr(args, f"{role}_tables")
    for role, job in jobs.items():
        for note in job.result():
            print(f"{role}: {note}")

    # COMPARISON
    misses = []
    figures = []
    worst_all = 0.0
    registers = 0
    for corner in args.corners:
        try:
            reference = read_table(table_path(folders["reference"], corner))
            candidate = read_table(table_path(folders["candidate"], corner))
        except TableError as error:
            misses.append(str(error))
            figures.append(f"{corner}_worst_ps=nan")
            continue
        for name in sorted(set(reference) ^ set(candidate)):
            where = "reference" if name in reference else "candidate"
            misses.append(f"{corner}: {name} is a chain port register of the {where} only")
        for name in sorted(set(reference) & set(candidate)):
            if reference[name][0] != candidate[name][0]:
                misses.append(f"{corner}: {name} is a {candidate[name][0]} register in the candidate "
                              f"and a {reference[name][0]} register in the reference")
        common = sorted(set(reference) & set(candidate))
        if not common:
            misses.append(f"{corner}: no chain port register in both layouts")
            figures.append(f"{corner}_worst_ps=nan")
            continue
        registers = max(registers, len(common))
        differences = {name: round(candidate[name][1] - reference[name][1], 1) + 0.0 for name in common}
        worst = max(common, key=lambda name: (abs(differences[name]), name))
        over = [name for name in common if abs(differences[name]) > LIMIT_PS]
        for name in over:
            misses.append(f"{corner}: {name} arrives {differences[name]:+.1f} ps from the reference "
                          f"({candidate[name][1]:.1f} against {reference[name][1]:.1f} ps)")
        means = [sum(table[name][1] for name in common) / len(common) for table in (reference, candidate)]
        block_means = [next(iter(table.values()))[2] for table in (reference, candidate)]
        print(f"chain_clock corner={corner} registers={len(common)} worst_ps={differences[worst]:+.1f} at {worst} "
              f"over_limit={len(over)} chain_mean_ps={means[0]:.1f}/{means[1]:.1f} "
              f"mean_difference_ps={round(means[1] - means[0], 1) + 0.0:+.1f} "
              f"block_mean_ps={block_means[0]:.1f}/{block_means[1]:.1f}")
        figures.append(f"{corner}_worst_ps={abs(differences[worst]):.1f} "
                       f"{corner}_chain_mean_ps={means[0]:.1f}/{means[1]:.1f}")
        worst_all = max(worst_all, abs(differences[worst]))

    for miss in misses:
        print(f"miss: {miss}")
    verdict = "FAIL" if misses else "PASS"
    compared = not any(figure.endswith("=nan") for figure in figures)
    worst_text = f"{worst_all:.1f}" if compared else "nan"
    print(f"CHECK chain_clock {verdict} corners={','.join(args.corners)} registers={registers} "
          f"worst_ps={worst_text} limit_ps={LIMIT_PS:g} " + " ".join(figures))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
