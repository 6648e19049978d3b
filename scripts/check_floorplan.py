#!/usr/bin/env python3
import argparse
import os
import re
import sys

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 0.5
ASPECT = 4
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ORIENTATION = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "E": "R90", "W": "R270", "FE": "MY90", "FW": "MX90"}


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die_units = [int(value) for value in die.groups()]
        self.die = [value / self.units for value in self.die_units]
        self.rows = [[int(value) for value in match.groups()] for match in
                     re.finditer(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text)]
        self.components = {}
        for match in re.finditer(r"\n    - (\S+) (\S+)(.*?);", self.section(text, "COMPONENTS")[0], re.S):
            name, master, body = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", body)
            self.components[name] = {
                "master": master,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(value) / self.units for value in halo.groups()] if halo else None,
            }
        self.pins = {}
        for match in re.finditer(r"\n    - (\S+) \+ NET (\S+)(.*?);", self.section(text, "PINS")[0], re.S):
            name, _, body = match.groups()
            if re.search(r"\+ USE (POWER|GROUND)", body):
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
            if not layer or not place:
                self.pins[name] = None
                continue
            x, y = int(place.group(1)), int(place.group(2))
            box = [int(value) for value in layer.groups()[1:]]
            self.pins[name] = {
                "layer": layer.group(1),
                "x": x / self.units,
                "y": y / self.units,
                "box": [(x + box[0]) / self.units, (y + box[1]) / self.units,
                        (x + box[2]) / self.units, (y + box[3]) / self.units],
            }
        self.blockages = []
        blockages, found = self.section(text, "BLOCKAGES")
        if found:
            for match in re.finditer(r"\n    - PLACEMENT(.*?);", blockages, re.S):
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1))
                self.blockages.append({
                    "soft": "+ SOFT" in match.group(1),
                    "rect": [int(value) / self.units for value in rect.groups()],
                })
        self.nets = {}
        self.net_of = {}
        for match in re.finditer(r"\n    - (\S+)(.*?);", self.section(text, "NETS")[0], re.S):
            connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
            self.nets[match.group(1)] = connections
            for connection in connections:
                self.net_of[connection] = match.group(1)

    @staticmethod
    def section(text, name):
        start = text.find("\n%s " % name)
        if start < 0:
            return "", False
        return text[start:text.index("\nEND %s" % name, start)], True


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print("%s %s" % ("ok  " if passed else "FAIL", message))
        if not passed:
            self.failures += 1


def close(a, b, tolerance=0.001):
    return abs(a - b) <= tolerance


# MACROS
def macro_roles(design, sizes):
    roles = {}
    for name, component in design.components.items():
        if not component["master"].startswith("fakeram"):
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = [component["x"], component["y"], component["x"] + width, component["y"] + height]
        antenna = re.search(r"(?:antenna|pair)\D{0,3}(\d+)", name)
        bank = re.search(r"set\D{0,3}([01])", name)
        if component["master"] == "fakeram_256x64" and antenna and bank:
            roles[("bank", int(antenna.group(1)), int(bank.group(1)))] = (name, component, box)
        elif "inter" in name:
            roles[("inter",)] = (name, component, box)
        elif "atom" in name:
            roles[("atom",)] = (name, component, box)
        else:
            roles[("unknown", name)] = (name, component, box)
    return roles


def check_macros(report, design, sizes, settings, core):
    roles = macro_roles(design, sizes)
    expected = [("bank", a, s) for a in range(4) for s in range(2)] + [("inter",), ("atom",)]
    report.check(sorted(roles) == sorted(expected),
                 "ten memories: eight banks of four antenna pairs, intermediate and atom (%d found)" % len(roles))
    if sorted(roles) != sorted(expected):
        return roles
    centre = (core[0] + core[2]) / 2
    channel = float(settings["SRAM_CHANNEL"])
    gap = float(settings["REPORT_GAP"])
    for role, (name, component, box) in sorted(roles.items()):
        report.check(close(box[3], core[3]), "%s flush with the north core edge (top %.3f, core %.3f)" % (name, box[3], core[3]))
        want = "R180" if role in [("inter",)] or (role[0] == "bank" and role[2] == 0) else "MX"
        got = ORIENTATION.get(component["orient"], component["orient"])
        report.check(got == want, "%s orientation %s (want %s)" % (name, got, want))
    for antenna in range(4):
        left, right = roles[("bank", antenna, 0)][2], roles[("bank", antenna, 1)][2]
        width = right[0] - left[2]
        report.check(abs(width - channel) <= 0.5 and right[0] > left[2],
                     "pair %d pin channel %.3f um (want %.1f)" % (antenna, width, channel))
        side = "west" if antenna < 2 else "east"
        west = right[2] <= centre
        report.check(west == (antenna < 2), "pair %d %s of the centre" % (antenna, side))
    inter, atom = roles[("inter",)][2], roles[("atom",)][2]
    report.check(abs(atom[0] - inter[2] - gap) <= 0.5,
                 "report gap %.3f um between intermediate and atom (want %.1f)" % (atom[0] - inter[2], gap))
    report.check(abs((atom[0] + inter[2]) / 2 - centre) <= 1.0,
                 "report gap centred on the core (%.3f against %.3f)" % ((atom[0] + inter[2]) / 2, centre))
    return roles


def check_keepouts(report, design, roles, settings):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    for role, (name, component, box) in sorted(roles.items()):
        halo = component["halo"]
        report.check(halo is not None and halo[0] >= halo_x and halo[2] >= halo_x and halo[1] >= halo_y and halo[3] >= halo_y,
                     "%s halo %s (want at least %g x %g)" % (name, halo, halo_x, halo_y))
    for antenna in range(4):
        if ("bank", antenna, 0) not in roles or ("bank", antenna, 1) not in roles:
            continue
        left, right = roles[("bank", antenna, 0)][2], roles[("bank", antenna, 1)][2]
        mouth = [b for b in design.blockages if b["soft"]
                 and close(b["rect"][0], left[2], 0.01) and close(b["rect"][2], right[0], 0.01)
                 and close(b["rect"][3], min(left[1], right[1]), 0.01) and b["rect"][1] < b["rect"][3]]
        report.check(len(mouth) == 1, "pair %d channel mouth has a soft blockage" % antenna)


# PINS
def check_pins(report, design, roles):
    left, bottom, right, top = design.die
    middle = (bottom + top) / 2
    centre = (left + right) / 2
    missing = [name for name, pin in design.pins.items() if pin is None]
    report.check(not missing, "every pin placed (%s)" % (", ".join(missing[:5]) or "all"))
    pins = {name: pin for name, pin in design.pins.items() if pin}

    layers = sorted({pin["layer"] for pin in pins.values()})
    report.check(all(layer in SIGNAL_LAYERS for layer in layers), "pin layers %s within M1 to M7" % layers)

    chain_in = sorted(name for name in pins if name.startswith("chain_in_"))
    report.check(len(chain_in) == 70, "70 chain inputs (%d)" % len(chain_in))
    bad_side, bad_layer, bad_match, bad_half = [], [], [], []
    for name in chain_in:
        pin = pins[name]
        twin = pins.get(name.replace("chain_in_", "chain_out_"))
        if not close(pin["box"][0], left):
            bad_side.append(name)
        if pin["layer"] not in ("M4", "M6"):
            bad_layer.append(name)
        if pin["y"] >= middle:
            bad_half.append(name)
        if twin is None or not close(twin["box"][2], right) or twin["layer"] != pin["layer"] or not close(twin["y"], pin["y"]):
            bad_match.append(name)
    report.check(not bad_side, "chain inputs on the west edge %s" % bad_side[:3])
    report.check(not bad_layer, "chain inputs on M4 or M6 %s" % bad_layer[:3])
    report.check(not bad_half, "chain pins in the southern half %s" % bad_half[:3])
    report.check(not bad_match, "chain outputs on the east edge, on the layer and offset of their inputs %s" % bad_match[:3])
    chain_out = [name for name in pins if name.startswith("chain_out_")]
    report.check(len(chain_out) == 70, "70 chain outputs (%d)" % len(chain_out))

    report_pins = [name for name in pins if name.startswith("rpt_")]
    if ("inter",) in roles and ("atom",) in roles:
        gap_left, gap_right = roles[("inter",)][2][2], roles[("atom",)][2][0]
    else:
        gap_left, gap_right = centre - 10, centre + 10
    outside = [name for name in report_pins
               if not close(pins[name]["box"][3], top) or not gap_left <= pins[name]["x"] <= gap_right]
    report.check(len(report_pins) == 35 and not outside,
                 "%d report pins on the north edge within the gap %s" % (len(report_pins), outside[:3]))

    clock = pins.get("clk")
    report.check(clock is not None and close(clock["box"][1], bottom) and abs(clock["x"] - centre) <= 1.0,
                 "clk at the south centre")
    south = [name for name in pins
             if re.match(r"(rst_n|test_mode|scan_en|scan_in|scan_out|instance_id)", name)]
    far = [name for name in south if not close(pins[name]["box"][1], bottom) or abs(pins[name]["x"] - centre) > 20.0]
    report.check(len(south) == 21 and not far, "%d reset, test and strap pins beside clk %s" % (len(south), far[:3]))


# SCAN CHAINS
def reachable(design, net, pins):
    # Load pins named in pins, through buffers and inverters.
    found, seen, queue = [], set(), [net]
    while queue:
        net = queue.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                if "PIN" in pins:
                    found.append(("PIN", pin))
                continue
            master = design.components[inst]["master"]
            if re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A":
                queue.append(design.net_of.get((inst, "Y")))
            elif pin in pins and re.match(r"(SDFH|ICG)", master):
                found.append((inst, pin))
    return found


def driver(design, net):
    # The flop that drives a net, through buffers and inverters.
    while net is not None:
        source = None
        for inst, pin in design.nets.get(net, []):
            if inst != "PIN" and pin in ("Y", "QN"):
                source = (inst, pin)
        if source is None:
            return None
        master = design.components[source[0]]["master"]
        if source[1] == "QN" and master.startswith("SDFH"):
            return source[0]
        if not re.match(r"(BUF|INV|HB)", master):
            return None
        net = design.net_of.get((source[0], "A"))
    return None


def check_chain_banks(report, design, settings, core):
    column = float(settings["CHAIN_COLUMN"])
    west, east = set(), set()
    for name in design.pins:
        if name.startswith("chain_in_"):
            west.update(inst for inst, _ in reachable(design, design.net_of.get(("PIN", name)), {"D"}))
        elif name.startswith("chain_out_"):
            east.add(driver(design, design.net_of.get(("PIN", name))))
    # Edges in database units, since a column edge such as 387.72 - 4.32 um
    # is not exact in floating point.
    def units(value):
        return round(value * design.units)
    far_west = [name for name in west if units(design.components[name]["x"]) > units(core[0] + column)]
    far_east = [name for name in east
                if name is None or units(design.components[name]["x"]) < units(core[2] - column)]
    report.check(len(west) == 70 and not far_west,
                 "%d west chain registers in the %.2f um column at the west edge %s" % (len(west), column, far_west[:3]))
    report.check(len(east) == 70 and not far_east,
                 "%d east chain registers in the %.2f um column at the east edge %s" % (len(east), column, far_east[:3]))


def check_chains(report, design, count):
    flops = sorted(name for name, component in design.components.items() if component["master"].startswith("SDFH"))
    plain = [name for name, component in design.components.items()
             if re.match(r"(DFF|DHL|DLL)", component["master"])]
    report.check(not plain, "no register without scan (%d)" % len(plain))

    first_stages = {}
    for inst, pin in reachable(design, design.net_of.get(("PIN", "rst_n")), {"D"}):
        seconds = [other for other, _ in reachable(design, design.net_of.get((inst, "QN")), {"D"})]
        first_stages[inst] = seconds
    report.check(len(first_stages) >= 1, "synchronizer first stage found behind rst_n (%d)" % len(first_stages))

    lengths, seen = [], set()
    for chain in range(count):
        net = design.net_of.get(("PIN", "scan_in[%d]" % chain))
        length, ended, last, trouble = 0, False, None, ""
        while net is not None:
            loads = reachable(design, net, {"SI", "PIN"})
            steps = [load for load in loads if load[1] == "SI"]
            ends = [load for load in loads if load == ("PIN", "scan_out[%d]" % chain)]
            if ends and not steps:
                ended = True
                break
            if len(steps) != 1:
                trouble = "%d scan inputs after %s" % (len(steps), last)
                break
            flop = steps[0][0]
            if flop in seen:
                trouble = "loop at %s" % flop
                break
            if last in first_stages and first_stages[last] != [flop]:
                trouble = "synchronizer stage %s not followed by its second stage" % last
                break
            seen.add(flop)
            length += 1
            last = flop
            net = design.net_of.get((flop, "QN"))
        if ended and last in first_stages:
            trouble = "ends on synchronizer stage %s" % last
        report.check(ended and not trouble, "scan chain %d: %d flops from scan_in to scan_out %s" % (chain, length, trouble))
        lengths.append(length)
    report.check(len(seen) == len(flops), "every scan flop in a chain (%d of %d)" % (len(seen), len(flops)))
    report.check(max(lengths) - min(lengths) <= 1, "chains balanced within one flop (%d to %d)" % (min(lengths), max(lengths)))

    queue = reachable(design, design.net_of.get(("PIN", "scan_en")), {"SE"})
    worst = 0
    for net, connections in design.nets.items():
        worst = max(worst, sum(1 for inst, pin in connections if pin == "SE"))
    report.check(len(queue) == len(flops) + sum(1 for c in design.components.values() if c["master"].startswith("ICG")),
                 "scan_en reaches every scan enable (%d)" % len(queue))
    report.check(worst <= 64, "scan_en buffered, at most %d enables on one net" % worst)


# UTILIZATION
def check_utilization(report, design, sizes, core):
    # Taps and end caps are left out, as they are no part of the design.
    area = 0.0
    for component in design.components.values():
        if re.match(r"(TAPCELL|FILLER|DECAP)", component["master"]):
            continue
        width, height = sizes[component["master"]]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * area / core_area
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "floorplan utilization %.2f%% (cells and memories over %.0f um2 of core; want %.1f +- %.1f)"
                 % (utilization, core_area, UTILIZATION, UTILIZATION_TOLERANCE))


# OUTLINE
def check_outline(report, design, settings):
    left, bottom, right, top = design.die_units
    width, height = right - left, top - bottom
    report.check(width == ASPECT * height,
                 "outline %.3f x %.3f um, aspect %.4f (want exactly %d:1 to the database unit)"
                 % (width / design.units, height / design.units, width / height, ASPECT))
    pitch = round(float(settings["M9_PITCH"]) * design.units)
    report.check(width % pitch == 0,
                 "die width %.3f um is %.3f pitches of the %s um M8/M9 mesh (want a whole number)"
                 % (width / design.units, width / pitch, settings["M9_PITCH"]))


# The rows must fill the configured core, and the core top must lie on a row
# whose index is 4 modulo 8, where a memory flush with it has its M4 pins on
# the M4 tracks.
def check_rows(report, design, core):
    if not design.rows:
        report.check(False, "rows in the floorplan DEF")
        return
    heights = sorted({y for _, y, _, _ in design.rows})
    height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    box = [min(x for x, _, _, _ in design.rows), heights[0],
           max(x + count * step for x, _, count, step in design.rows), heights[-1] + height]
    want = [round(value * design.units) for value in core]
    report.check(box == want, "rows span %s um (want the configured core %s)"
                 % (" ".join("%g" % (value / design.units) for value in box), " ".join("%g" % value for value in core)))
    row = box[3] / height if height else 0
    report.check(height > 0 and row == int(row) and int(row) % 8 == 4,
                 "core top on row %g, %.3f um below the die top (want an index of 4 modulo 8)"
                 % (row, (design.die_units[3] - box[3]) / design.units))


def check_layers(report, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    clock = settings.get("MIN_CLK_ROUTING_LAYER", low)
    report.check(low in SIGNAL_LAYERS and clock in SIGNAL_LAYERS and high == "M7",
                 "signal routing %s to %s, clock from %s, within M1 to M7" % (low, high, clock))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    lef = os.path.join(arguments.platform, "lef")
    sizes = read_lef_sizes([os.path.join(lef, name) for name in sorted(os.listdir(lef)) if name.endswith(".lef")])

    report = Report()
    floorplan = Def(arguments.floorplan)
    check_utilization(report, floorplan, sizes, core)
    check_rows(report, floorplan, core)
    placed = Def(arguments.placed)
    check_outline(report, placed, settings)
    roles = check_macros(report, placed, sizes, settings, core)
    check_keepouts(report, placed, roles, settings)
    check_pins(report, placed, roles)
    check_chain_banks(report, placed, settings, core)
    check_chains(report, placed, int(settings["SCAN_CHAINS"]))
    check_layers(report, settings)

    print("%s: %d failed" % ("FLOORPLAN FAIL" if report.failures else "FLOORPLAN PASS", report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
