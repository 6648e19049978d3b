#!/usr/bin/env python3
import argparse
import os
import re
import sys

# GRIDS (nm)
TRACK = 80                  # M8 and M9 track pitch
SITE = 54
ROW = 270
ROW_PERIOD = 8              # rows per M4 track period of the memories' pins
ROW_PHASE = 4               # core top row index modulo ROW_PERIOD

# The strap pitch is a whole number of tracks near 134 (10.72 um). Two
# tracks either way is the least range in which the widths of n and n + 1
# pitches overlap for every n from 35 to 39, so the die width moves in
# steps of one track per pitch (about 3 um) and never jumps a whole pitch.
# It keeps the straps' share of M8 and M9, and with it the grid's drop,
# within 1.5% of the grid that was sized at 10.72 um.
PITCH_TRACKS = 134
PITCH_SPREAD = 2

# MARGINS (nm)
# West and east as release 2.0, the core a whole number of sites wide. The
# core starts two rows up. Above the core the report pins need only their
# own M5 shapes, since they stand in the gap between the intermediate and
# atom memories and their wires leave straight down; they keep the same two
# rows of clearance as the clock and scan pins at the south edge.
MARGIN_X = 1080
MARGIN_BOTTOM = 540
NORTH_CLEARANCE = 540

ASPECT = 4
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 0.5
MEMORIES = 10


def um(nm):
    return "%g" % (nm / 1000)


# NETLIST AREA AT THE FLOORPLAN
def read_lef_sizes(folder):
    sizes = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lef"):
            continue
        macro = None
        for line in open(os.path.join(folder, name)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def scan_twin(master):
    match = re.match(r"DFFHQNx([123])_ASAP7_75t_(L|R|SL)$", master)
    return "SDFHx%s_ASAP7_75t_%s" % match.groups() if match else None


def measure(netlist, sizes):
    # Cells as synthesized, each flop grown to its scan twin as the floorplan
    # swaps it, and one tie cell per load, as the floorplan's tie repair
    # leaves them. Areas in nm2.
    text = open(netlist).read()
    instances = []
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in sizes:
            pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
            instances.append((master, name.strip(), pins))
    if not instances:
        raise SystemExit("outline: no cell of the library in %s" % netlist)

    ports = set()
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
        for name in match.group(2).split(","):
            ports.add(name.strip())
    loads = {}
    for master, _, pins in instances:
        for pin, net in pins.items():
            if not master.startswith("TIE"):
                loads[net] = loads.get(net, 0) + 1

    figures = {"cells": 0, "flops": 0, "synthesized": 0, "scan": 0, "tie_copies": 0, "ties": 0,
               "memories": 0, "memory_area": 0}
    for master, name, pins in instances:
        width, height = sizes[master]
        if master.startswith("fakeram"):
            figures["memories"] += 1
            figures["memory_area"] += width * height
            continue
        figures["cells"] += 1
        figures["synthesized"] += width * height
        twin = scan_twin(master)
        if twin:
            figures["flops"] += 1
            figures["scan"] += (sizes[twin][0] - width) * height
        elif re.match(r"DFF|DHL|DLL", master):
            raise SystemExit("outline: register %s (%s) has no scan twin" % (name, master))
        if master.startswith("TIE"):
            net = next(iter(pins.values()))
            copies = loads.get(net, 0) + (1 if re.sub(r"\[\d+\]$", "", net) in ports else 0)
            figures["tie_copies"] += max(copies, 1) - 1
            figures["ties"] += (max(copies, 1) - 1) * width * height
    figures["cell_area"] = figures["synthesized"] + figures["ties"] + figures["scan"]
    return figures


# OUTLINE CANDIDATES
def outline(pitch_tracks, pitches):
    pitch = pitch_tracks * TRACK
    width = pitches * pitch
    height = width // ASPECT
    core_left = MARGIN_X
    core_right = core_left + (width - 2 * MARGIN_X) // SITE * SITE
    row = (height - NORTH_CLEARANCE) // ROW
    row -= (row - ROW_PHASE) % ROW_PERIOD
    core_top = row * ROW
    core_area = (core_right - core_left) * (core_top - MARGIN_BOTTOM)
    return {"pitch_tracks": pitch_tracks, "pitch": pitch, "pitches": pitches, "die": (0, 0, width, height),
            "core": (core_left, MARGIN_BOTTOM, core_right, core_top), "row": row, "core_area": core_area}


def utilization(candidate, area):
    return 100.0 * area / candidate["core_area"]


def in_band(value):
    return abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE


def candidates():
    found = []
    for tracks in range(PITCH_TRACKS - PITCH_SPREAD, PITCH_TRACKS + PITCH_SPREAD + 1):
        for pitches in range(20, 60):
            found.append(outline(tracks, pitches))
    # Smallest die first; of equal widths the pitch nearest 10.72 um.
    return sorted(found, key=lambda c: (c["die"][2], abs(c["pitch_tracks"] - PITCH_TRACKS), c["pitches"]))


def choose(area):
    ordered = candidates()
    for index, candidate in enumerate(ordered):
        if in_band(utilization(candidate, area)):
            smaller = ordered[index - 1] if index else None
            return candidate, smaller
    return None, None


def describe(candidate, area, label):
    die, core = candidate["die"], candidate["core"]
    lines = [
        "%s die %s x %s um (%.0f um2), %d pitches of %s um (%d tracks)" % (
            label, um(die[2]), um(die[3]), die[2] * die[3] / 1e6, candidate["pitches"],
            um(candidate["pitch"]), candidate["pitch_tracks"]),
        "%s core %s %s %s %s um (%s x %s um, %.0f um2), top on row %d, %s um below the die top" % (
            label, *[um(value) for value in core], um(core[2] - core[0]), um(core[3] - core[1]),
            candidate["core_area"] / 1e6, candidate["row"], um(die[3] - core[3])),
        "%s utilization %.2f%%" % (label, utilization(candidate, area)),
    ]
    return lines


def make_lines(candidate):
    return ["export DIE_AREA  = %s" % " ".join(um(value) for value in candidate["die"]),
            "export CORE_AREA = %s" % " ".join(um(value) for value in candidate["core"]),
            "export M9_PITCH  = %s" % um(candidate["pitch"])]


# CHECK OF A CONFIGURATION
def read_outline(path):
    # The last setting wins, as in make; a patch's added lines count.
    settings = {}
    for line in open(path):
        match = re.match(r"\+?\s*(?:export\s+)?(DIE_AREA|CORE_AREA|M9_PITCH|FLOORPLAN_CELL_AREA)\s*=\s*([^#]*)", line)
        if match:
            settings[match.group(1)] = [float(value) for value in match.group(2).split()]
    missing = [name for name in ("DIE_AREA", "CORE_AREA", "M9_PITCH") if name not in settings]
    if missing:
        raise SystemExit("outline: %s sets no %s" % (path, ", ".join(missing)))
    return settings


def check(path, area, cell_area, derived):
    settings = read_outline(path)
    failures = []
    if "FLOORPLAN_CELL_AREA" in settings and abs(settings["FLOORPLAN_CELL_AREA"][0] * 1e6 - cell_area) > 0.005e6:
        failures.append("FLOORPLAN_CELL_AREA %.2f um2 is not the %.2f um2 measured"
                        % (settings["FLOORPLAN_CELL_AREA"][0], cell_area / 1e6))
    die = [round(value * 1000) for value in settings["DIE_AREA"]]
    core = [round(value * 1000) for value in settings["CORE_AREA"]]
    pitch = round(settings["M9_PITCH"][0] * 1000)
    width, height = die[2] - die[0], die[3] - die[1]
    if width != ASPECT * height:
        failures.append("die %s x %s um is not exactly %d:1" % (um(width), um(height), ASPECT))
    if pitch % TRACK or abs(pitch // TRACK - PITCH_TRACKS) > PITCH_SPREAD:
        failures.append("pitch %s um is not %d to %d whole tracks of %s um"
                        % (um(pitch), PITCH_TRACKS - PITCH_SPREAD, PITCH_TRACKS + PITCH_SPREAD, um(TRACK)))
    if width % pitch:
        failures.append("die width %s um is not a whole number of %s um pitches" % (um(width), um(pitch)))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    value = 100.0 * area / core_area
    if not in_band(value):
        failures.append("utilization %.2f%% outside %.1f +- %.1f%%" % (value, UTILIZATION, UTILIZATION_TOLERANCE))
    if derived is None:
        failures.append("no outline within the band to compare with")
    elif (die, core, pitch) != (list(derived["die"]), list(derived["core"]), derived["pitch"]):
        failures.append("outline %s / %s / %s is not the derived %s / %s / %s" % (
            " ".join(um(v) for v in die), " ".join(um(v) for v in core), um(pitch),
            " ".join(um(v) for v in derived["die"]), " ".join(um(v) for v in derived["core"]), um(derived["pitch"])))
    for failure in failures:
        print("FAIL %s: %s" % (path, failure))
    if not failures:
        print("PASS %s: the outline of %.2f um2 at the floorplan (%.2f%%)" % (path, area / 1e6, value))
    return not failures


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="synthesized netlist")
    source.add_argument("--cell-area", type=float, help="standard cells at the floorplan, um2")
    source.add_argument("--config", help="read FLOORPLAN_CELL_AREA from this configuration or patch")
    parser.add_argument("--memory-area", type=float, default=6340.224, help="memories, um2, with --cell-area")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--pitch-tracks", type=int, help="take this pitch, in tracks, and --pitches")
    parser.add_argument("--pitches", type=int)
    parser.add_argument("--outside-band", action="store_true",
                        help="with --pitch-tracks, print the outline even if its utilization is outside the band")
    parser.add_argument("--check", help="configuration or patch whose outline must be the derived one")
    arguments = parser.parse_args()

    if arguments.netlist:
        sizes = read_lef_sizes(os.path.join(arguments.platform, "lef"))
        figures = measure(arguments.netlist, sizes)
        if figures["memories"] != MEMORIES:
            raise SystemExit("outline: %d memories in %s, not %d" % (figures["memories"], arguments.netlist, MEMORIES))
        cell_area, memory_area = figures["cell_area"], figures["memory_area"]
        print("netlist %d cells, %.3f um2 as synthesized; %d flops grow %.3f um2 in the scan swap; %d tie copies %.3f um2"
              % (figures["cells"], figures["synthesized"] / 1e6, figures["flops"], figures["scan"] / 1e6,
                 figures["tie_copies"], figures["ties"] / 1e6))
    else:
        if arguments.config:
            settings = read_outline(arguments.config)
            if "FLOORPLAN_CELL_AREA" not in settings:
                raise SystemExit("outline: %s sets no FLOORPLAN_CELL_AREA" % arguments.config)
            arguments.cell_area = settings["FLOORPLAN_CELL_AREA"][0]
        cell_area, memory_area = round(arguments.cell_area * 1e6), round(arguments.memory_area * 1e6)
    area = cell_area + memory_area
    print("standard cells at the floorplan %.2f um2, memories %.2f um2, together %.2f um2"
          % (cell_area / 1e6, memory_area / 1e6, area / 1e6))

    if arguments.pitch_tracks or arguments.pitches:
        if not (arguments.pitch_tracks and arguments.pitches):
            raise SystemExit("outline: --pitch-tracks and --pitches go together")
        chosen, smaller = outline(arguments.pitch_tracks, arguments.pitches), None
        if abs(arguments.pitch_tracks - PITCH_TRACKS) > PITCH_SPREAD:
            raise SystemExit("outline: a pitch of %d tracks is outside %d to %d"
                             % (arguments.pitch_tracks, PITCH_TRACKS - PITCH_SPREAD, PITCH_TRACKS + PITCH_SPREAD))
        if not in_band(utilization(chosen, area)):
            if not arguments.outside_band:
                for line in describe(chosen, area, "given"):
                    print(line)
                print("FAIL utilization outside %.1f +- %.1f%%" % (UTILIZATION, UTILIZATION_TOLERANCE))
                return 1
            print("note: utilization outside the band, outline taken as given")
    else:
        chosen, smaller = choose(area)
        if chosen is None:
            # The core grows by a whole row period (2.16 um) at some widths,
            # which can step over the band: name the outlines on either side.
            print("FAIL no outline holds %.2f um2 within %.1f +- %.1f%%" % (area / 1e6, UTILIZATION, UTILIZATION_TOLERANCE))
            ordered = candidates()
            over = [c for c in ordered if utilization(c, area) > UTILIZATION + UTILIZATION_TOLERANCE]
            under = [c for c in ordered if utilization(c, area) < UTILIZATION - UTILIZATION_TOLERANCE]
            for candidate, label in ((over[-1] if over else None, "largest over"), (under[0] if under else None, "smallest under")):
                if candidate:
                    for line in describe(candidate, area, label):
                        print(line)
            if arguments.check:
                check(arguments.check, area, cell_area, None)
            return 1

    for line in describe(chosen, area, "chosen"):
        print(line)
    if smaller:
        for line in describe(smaller, area, "next smaller"):
            print(line)
        print("next smaller fails: utilization %.2f%% is over %.1f%%"
              % (utilization(smaller, area), UTILIZATION + UTILIZATION_TOLERANCE))
    for line in make_lines(chosen):
        print(line)
    print("export FLOORPLAN_CELL_AREA = %.2f" % (cell_area / 1e6))

    if arguments.check:
        derived = None if arguments.pitch_tracks else chosen
        return 0 if check(arguments.check, area, cell_area, derived) else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
