#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import re
import statistics
import sys
import tomllib
from pathlib import Path

IDLE_RATE = 0.05                # toggles per cycle below which a register counts as idle
GROUP_MAXIMUM = 200             # clock sinks under one group head, as the flow's clock groups
GROUP_MINIMUM = 8
TOLERANCE_MW = 0.005            # the power check reports to 0.01 mW
QUIET_RATE = 0.001              # data activity below which a register's power is its clock's


class InputError(Exception):
    pass


# CANDIDATE GROUPS
# A group is a set of registers that one new gate (one per index) would clock.
# Its enable is written as strobes: registers whose high time, or pins whose
# high time, is summed to estimate the enable's duty. The sum is exact where
# the strobes never overlap and an upper bound where they do. {index} in a
# strobe takes the index that the register pattern captured.
#
# A csi_pipe register is bit STAGE * WIDTH + BIT of the pipe's flat vector,
# and releases differ in stage count (two in 1.x and 2.0, one or none in 4.0).
# A pipe group therefore names its pipe, its register pattern captures the
# bit, and bits gives the range of BIT that the group takes. {last:KIND} in a
# strobe takes the top bit of the pipe's last stage (its valid bit). A pipe
# group whose pipe has no register in the netlist is left out.
Group = collections.namedtuple("Group", "name pool module registers enable strobes note pipe bits",
                               defaults=(None, None))
RESET_STROBE = r"reg:^u_reset\.rst_root\$"
GROUPS = [
    Group("select_store", "free", "csi_select",
          r"^u_select\.(entry_power|entry_atom|stored_power|stored_atom|stored_port)\[",
          "store", [r"reg:^u_select\.store\$"],
          "entry_* also decode select_port; one gate on store covers all 16 entries"),
    Group("select_choice", "free", "csi_select",
          r"^u_select\.(chosen_port|chosen_atom|chosen_valid|iteration|port_chosen|distinct_ports)\[",
          "choice_valid, or pass_start with pass_full",
          [r"reg:^u_select\.choice_valid\$", r"reg:^u_control\.pass_start\$"], ""),
    Group("select_running", "free", "csi_select",
          r"^u_select\.(running_port|running_power|running_atom|running_valid|recompute_port|scan_port|scan_active)[\[$]",
          "offer_valid (scan_active or stored_valid), or pass_start",
          [r"reg:^u_select\.scan_active\$", r"reg:^u_select\.stored_valid\$", r"reg:^u_control\.pass_start\$"],
          "offer_wins stays in the register's mux"),
    Group("select_best", "free", "csi_select",
          r"^u_select\.best\[",
          "candidate_valid or clear_best (store, pass_start)",
          [r"reg:^u_select\.g_chain\[0\]\.candidate_valid\$", r"reg:^u_select\.store\$",
           r"reg:^u_control\.pass_start\$"],
          "the 40-bit compare is the running-maximum loop and stays in the mux, off the gate enable"),
    Group("select_datapath", "free", "csi_select",
          r"^u_select\.(input_power|g_chain\[0\]\.(sum|candidate_key|tail_atom|end_atom))\[",
          "powers in flight from the lanes (valid carried beside input_power and the sums)",
          [r"reg:^g_lane\[0\]\.u_lane\.power_valid\$", r"reg:^g_lane\[3\]\.u_lane\.power_valid\$"],
          "reloads every cycle; holds its own value while no power moves"),
    Group("pair_pins", "free", "csi_bank_pair",
          r"^g_antenna\[(?P<index>\d)\]\.u_bank_pair\.(pin_addr|pin_wdata)\[",
          "ingest_hit or engine_hit (wr_valid, lane_rd, res_rd, res_wr)",
          [r"reg:^g_antenna\[{index}\]\.u_write_pipe\.g_stages\.stage\[{last:write}\]\$",
           r"reg:^g_lane\[{index}\]\.u_lane\.bank_rd\[0\]\$",
           r"reg:^g_antenna\[{index}\]\.u_residual\.res_(rd|wr)\$"],
          "one gate for both sets of the pair"),
    Group("pair_output", "free", "csi_bank_pair",
          r"^g_antenna\[(?P<index>\d)\]\.u_bank_pair\.rdata_hold\[",
          "read_return[0] or read_return[1]",
          [r"reg:^g_antenna\[{index}\]\.u_bank_pair\.read_return\[[01]\]\$"], ""),
    Group("stream_pipe", "free", "csi_pipe (q stream)",
          r"^g_antenna\[(?P<index>\d)\]\.u_stream_pipe\.g_stages\.stage\[",
          "csi_mgs gate enable, one cycle late at each stage",
          [r"pin:u_mgs.u_gate.u_icg.ENA"],
          "q leaves csi_mgs on its gated clock, so a stage reloads its own value while that gate is shut",
          "stream"),
    Group("coef_pipe", "free", "csi_pipe (coefficients)",
          r"^g_antenna\[(?P<index>\d)\]\.u_coef_pipe\.g_stages\.stage\[",
          "residual slice gate enable, one cycle late at each stage",
          [r"pin:g_antenna[{index}].u_residual.u_gate.u_icg.ENA"],
          "coef leaves csi_residual on its gated clock",
          "coef"),
    Group("lane_power_pipe", "free", "csi_pipe (powers)",
          r"^g_lane\[(?P<index>\d)\]\.u_power_pipe\.g_stages\.stage\[(?P<bit>\d+)\]",
          "power_valid of the lane, carried along the stages",
          [r"reg:^g_lane\[{index}\]\.u_lane\.power_valid\$"],
          "power and atom only; they change only with power_valid, whose stages lanes 0 to 2 must then keep",
          "power", (0, 39)),
    Group("lane_request_pipe", "free", "csi_pipe (intermediate requests)",
          r"^g_lane\[(?P<index>\d)\]\.u_inter_request_pipe\.g_stages\.stage\[(?P<bit>\d+)\]",
          "inter_req of the lane, carried along the stages",
          [r"reg:^g_lane\[{index}\]\.u_lane\.inter_req\$"],
          "address and write data only; inter_addr and inter_wdata change only with inter_req",
          "inter_request", (0, 70)),
    Group("control_packet", "free", "csi_control",
          r"^u_control\.packet\[",
          "done and done_good", [r"reg:^u_ingest\.done\$"], ""),
    Group("control_fields", "free", "csi_control",
          r"^u_control\.(current|pass_port|pass_ports_m1|pass_full|upd_iter|upd_port|upd_atom|upd_last)[\[$]",
          "take, a choice in PASS, or upd_done (each one cycle ahead of pass_start or upd_start)",
          [r"reg:^u_control\.pass_start\$", r"reg:^u_control\.upd_start\$"], ""),
    Group("lane_sample", "lane", "csi_lane",
          r"^g_lane\[(?P<index>\d)\]\.u_lane\.sample\[",
          "bank_line[3], within the lane's enable",
          [r"reg:^g_lane\[{index}\]\.u_lane\.bank_line\[3\]\$"], ""),
    Group("lane_doppler", "lane", "csi_lane",
          r"^g_lane\[(?P<index>\d)\]\.u_lane\.doppler\[",
          "return_valid (return_line[READ_LATENCY]), within the lane's enable",
          [r"reg:^g_lane\[{index}\]\.u_lane\.return_line\[{read_latency}\]\$"], ""),
    Group("lane_words", "lane", "csi_lane",
          r"^g_lane\[(?P<index>\d)\]\.u_lane\.(inter_wdata|inter_addr|even_result)\[",
          "word_done, read_now or half_done, within the lane's enable",
          [r"reg:^g_lane\[{index}\]\.u_lane\.inter_req\$", r"reg:^g_lane\[{index}\]\.u_lane\.inter_we\$"],
          "half_done is as frequent as word_done, so inter_we stands in for it"),
    Group("lane_power", "lane", "csi_lane",
          r"^g_lane\[(?P<index>\d)\]\.u_lane\.(power|power_atom)\[",
          "emit, within the lane's enable",
          [r"reg:^g_lane\[{index}\]\.u_lane\.power_valid\$"], ""),
]

# AREAS OF THE POOL TABLE
AREAS = [
    (r"^u_select$", "csi_select"),
    (r"^g_antenna\[\*\]\.", "bank pairs and residual slices"),
    (r"^g_lane\[\*\]\.", "lanes"),
    (r"^u_(control|ingest)$", "control and ingest"),
]


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: not found")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# SIGN-OFF REPORT
def read_report(path):
    try:
        with open_text(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    power = report.get("checks", {}).get("power")
    if not power:
        raise InputError(f"{path}: no power check")
    if power.get("status") != "pass":
        raise InputError(f"{path}: the power check did not pass ({power.get('status')})")
    figures = {}
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"):
        if key not in report.get("figures", {}):
            raise InputError(f"{path}: no figure {key}")
        figures[key] = float(report["figures"][key])
    return figures


def read_macro_figures(path):
    with open_text(path) as handle:
        try:
            config = tomllib.loads(handle.read())
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}")
    figures = config.get("power", {}).get("macro_mw")
    if not figures:
        raise InputError(f"{path}: no [power] macro_mw")
    return {name: float(value) for name, value in figures.items()}


# POWER REPORT
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}:1: header {header} is not {HEADER}")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise InputError(f"{path}:{number}: line cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: unparsed line ({len(fields)} fields)")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed number in {fields[2:]}")
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
                raise InputError(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], *(value * 1e3 for value in values))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_liberty_list(path):
    with open_text(path) as handle:
        text = handle.read()
    found = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not found:
        raise InputError(f"{path}: no Liberty list")
    return re.findall(r'"([^"]+)"', found.group(1))


def read_clock(path):
    clocks = []
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("CLOCK "):
                fields = line.split()
                if len(fields) != 4:
                    raise InputError(f"{path}: unparsed line {line.strip()}")
                clocks.append((fields[1], float(fields[2]), int(fields[3])))
    if len(clocks) != 1:
        raise InputError(f"{path}: {len(clocks)} clocks, the breakdown follows exactly one")
    return clocks[0]


# LIBERTY
LIBERTY_TOKEN = re.compile(
    r"\b(cell|pin|bus|ff|latch)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{"
    r"|\b(direction|function|clocked_on|clock|clock_gate_clock_pin|clock_gate_out_pin|clock_gate_enable_pin)\s*:\s*\"?([^\";]*?)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "functions": {}, "clock_pins": set(),
                                               "sequential": False, "gate_in": None, "gate_out": None, "gate_enable": None,
                                               "clocked_on": None})
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = name
            elif group in ("ff", "latch"):
                cell["sequential"] = True
                pin = None
            elif attribute == "clocked_on":
                cell["clocked_on"] = value.strip("!() ")
            elif pin is None:
                continue
            elif attribute == "direction":
                cell["pins"][pin] = value
            elif attribute == "function":
                cell["functions"].setdefault(pin, value.replace(" ", ""))
            elif attribute == "clock" and value == "true":
                cell["clock_pins"].add(pin)
            elif attribute == "clock_gate_clock_pin" and value == "true":
                cell["gate_in"] = pin
            elif attribute == "clock_gate_out_pin" and value == "true":
                cell["gate_out"] = pin
            elif attribute == "clock_gate_enable_pin" and value == "true":
                cell["gate_enable"] = pin
    if not cells:
        raise InputError("no cell in the Liberty files")
    for cell in cells.values():
        if cell["gate_in"]:
            cell["sequential"] = False
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        function = cell["functions"].get(outputs[0], "").strip("()") if len(outputs) == 1 else ""
        cell["buffer"] = (len(inputs) == 1 and len(outputs) == 1 and not cell["sequential"]
                          and function in (inputs[0], "!" + inputs[0]))
        cell["outputs"] = outputs
    return cells


# NETLIST
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)
ASSIGN = re.compile(r"assign\s+(\S+)\s*=\s*(\S+)$")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(,|$)", re.S)


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, expected the flat top alone")
    top, _, body = modules[0]
    ports = {}
    aliases = {}
    instances = {}
    for number, statement in enumerate(body.split(";"), 1):
        statement = statement.strip()
        if not statement:
            continue
        declared = DECLARATION.match(statement)
        if declared:
            kind, _, high, low, names = declared.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = unescape(name.strip())
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        assigned = ASSIGN.match(statement)
        if assigned:
            aliases[unescape(assigned.group(2))] = unescape(assigned.group(1))
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise InputError(f"{path}: statement {number} not understood: {statement[:80]}")
        master, name, text_pins = found.groups()
        pins = {}
        rest = CONNECTION.sub("", text_pins)
        if rest.strip(" \n,"):
            raise InputError(f"{path}: connections of {unescape(name)} not understood: {rest.strip()[:80]}")
        for pin, value, _ in CONNECTION.findall(text_pins):
            nets = value[1:-1].split(",") if value.startswith("{") else [value]
            pins[pin] = [unescape(net.strip()) for net in nets if net.strip()]
        instances[unescape(name)] = (master, pins)
    if not instances:
        raise InputError(f"{path}: no instance")
    for net, port in aliases.items():
        if port in ports:
            ports[net] = ports[port]
    return top, ports, instances


def read_def_components(path):
    components = {}
    declared = None
    with open_text(path) as handle:
        for line in handle:
            if declared is None:
                found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                components[unescape(found.group(1))] = found.group(2)
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")
    return components


# ACTIVITY
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    loader = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if loader or line.startswith("foreach "):
                loader.append(line)
                continue
            found = ACTIVITY_LINE.match(line)
            if not found:
                raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
            try:
                density, duty = float(found.group(2)), float(found.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed numbers")
            activity[unescape(found.group(1))] = (density, duty)
    block = "\n".join(loader)
    if not loader or block.count("{") != block.count("}") or "set_power_pin_activity" not in block:
        raise InputError(f"{path}: the activity is not followed by its loader block")
    return activity


def read_top_modules(path):
    modules = {}
    pending = None
    with open_text(path) as handle:
        for line in handle:
            found = re.match(r"\s*([a-z]\w*)\s+#\s*\(", line)
            if found:
                pending = found.group(1)
                continue
            found = re.match(r"\s*([a-z]\w*)\s+(u_\w+)\s*\(", line)
            if found:
                modules[found.group(2)] = found.group(1)
                continue
            found = re.match(r"\s*\)\s*(u_\w+)\s*\(", line)
            if found and pending:
                modules[found.group(1)] = pending
                pending = None
    if not modules:
        raise InputError(f"{path}: no instance of a unit")
    return modules


def read_pipe_widths(path):
    with open_text(path) as handle:
        text = handle.read()
    widths = {kind: int(width) for width, kind in re.findall(
        r"\bcsi_pipe\s*#\s*\(\s*\.WIDTH\s*\(\s*(\d+)\s*\).*?\)\s*u_(\w+)_pipe\s*\(", text, re.S)}
    if not widths:
        raise InputError(f"{path}: no csi_pipe instance")
    return widths


# CLOCK NETWORK
def build_connectivity(instances, cells):
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            raise InputError(f"netlist instance {name} is a {master}, which no Liberty file has")
        for pin, nets in pins.items():
            direction = cell["pins"].get(pin)
            if direction is None:
                raise InputError(f"netlist instance {name}: {master} has no pin {pin}")
            if direction != "output":
                for net in nets:
                    loads[net].append((name, pin))
    return loads


def trace_clock(port, instances, cells, loads):
    parent = {}                 # clock cell -> clock cell above it, None under the port
    gate_of = {}                # clock cell or sink -> clock gate above it
    sink_driver = {}            # sink -> clock cell that drives its clock pin
    queue = collections.deque([(port, None, None)])
    while queue:
        net, above, gate = queue.popleft()
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            cell = cells[master]
            if cell["sequential"]:
                if pin != cell["clocked_on"]:
                    raise InputError(f"the clock reaches {name}/{pin}, which is not its clock pin")
            elif cell["gate_in"] == pin:
                if gate is not None:
                    raise InputError(f"clock gate {name} stands behind clock gate {gate}")
                parent[name] = above
                gate_of[name] = None
                queue.append((pins[cell["gate_out"]][0], name, name))
                continue
            elif cell["buffer"]:
                parent[name] = above
                gate_of[name] = gate
                queue.append((pins[cell["outputs"][0]][0], name, gate))
                continue
            elif pin not in cell["clock_pins"]:
                raise InputError(f"the clock reaches {name}/{pin} ({master}), which the breakdown does not follow")
            if name in sink_driver:
                raise InputError(f"{name} is clocked twice")
            sink_driver[name] = above
            gate_of[name] = gate
    return parent, gate_of, sink_driver


def rtl_gate(name):
    return re.sub(r"_column\d+_\d+$", "", name) if name else None


# UNITS
def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    first = re.sub(r"\[\d+\]$", "[*]", parts[0])
    if first != parts[0]:
        return first + "." + parts[1]
    return first


def attribute_units(instances, cells, loads, ports, clock_cells, sinks_below):
    unit = {}
    for name in instances:
        named = unit_of(name)
        if named:
            unit[name] = named

    # Clock cells belong to the unit of their sinks, or to the shared tree.
    for name in clock_cells:
        if name in unit:
            continue
        below = {unit_of(sink) for sink in sinks_below[name]}
        unit[name] = below.pop() if len(below) == 1 else "clock tree, shared"

    # Other cells go with the unit that most of their loads belong to.
    pending = [name for name in instances if name not in unit]
    fanout = {}
    for name in pending:
        master, pins = instances[name]
        targets = []
        for pin in cells[master]["outputs"]:
            for net in pins.get(pin, []):
                targets.extend(load for load, _ in loads.get(net, []))
                if ports.get(net) == "output":
                    targets.append(None)
        fanout[name] = targets
    waiting = {name: sum(1 for target in fanout[name] if target in fanout) for name in pending}
    users = collections.defaultdict(list)
    for name in pending:
        for target in fanout[name]:
            if target in fanout:
                users[target].append(name)
    ready = collections.deque(name for name in pending if waiting[name] == 0)
    while ready:
        name = ready.popleft()
        votes = collections.Counter("ports" if target is None else unit.get(target) for target in fanout[name])
        votes.pop(None, None)
        unit[name] = votes.most_common(1)[0][0] if votes else "unloaded"
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    for name in pending:
        if name not in unit:
            raise InputError(f"combinational loop through {name}")
    return unit


def area_of(unit):
    for pattern, area in AREAS:
        if re.search(pattern, unit):
            return area
    return unit


# PIPE GROUPS
def pipe_stages_of(registers, pipe_widths):
    stages = {}
    for kind, width in pipe_widths.items():
        pattern = re.compile(rf"\.u_{kind}_pipe\.g_stages\.stage\[(\d+)\]")
        bits = [int(found.group(1)) for found in map(pattern.search, registers) if found]
        stages[kind] = max(bits) // width + 1 if bits else 0
    return stages


def groups_present(groups, pipe_stages, pipe_widths):
    present = []
    for group in groups:
        if group.pipe is None:
            present.append(group)
        elif group.pipe not in pipe_widths:
            raise InputError(f"group {group.name}: no csi_pipe u_{group.pipe}_pipe in the top RTL")
        elif pipe_stages[group.pipe]:
            present.append(group)
        else:
            print(f"group {group.name} left out: u_{group.pipe}_pipe has no register")
    return present


def members_of(groups, registers, pipe_widths):
    member = {}
    group_members = collections.defaultdict(list)
    for group in groups:
        pattern = re.compile(group.registers)
        for name in registers:
            found = pattern.search(name)
            if not found:
                continue
            if group.bits is not None:
                low, high = group.bits
                if not low <= int(found.group("bit")) % pipe_widths[group.pipe] <= high:
                    continue
            if name in member:
                raise InputError(f"{name} is in groups {member[name]} and {group.name}")
            member[name] = group.name
            index = found.groupdict().get("index") or ""
            group_members[(group.name, index)].append(name)
        if not any(key[0] == group.name for key in group_members):
            raise InputError(f"group {group.name} matches no register")
    return member, group_members


def expand_strobe(strobe, index, pipe_stages, pipe_widths):
    strobe = strobe.replace("{index}", index)
    # A lane's read returns two intermediate-pipe crossings and three
    # cycles after its request (csi_lane's READ_LATENCY).
    if "{read_latency}" in strobe:
        strobe = strobe.replace("{read_latency}", str(2 * pipe_stages.get("inter_request", 0) + 3))
    for pipe in re.findall(r"\{last:(\w+)\}", strobe):
        if not pipe_stages.get(pipe):
            raise InputError(f"strobe {strobe}: u_{pipe}_pipe has no register")
        strobe = strobe.replace(f"{{last:{pipe}}}", str(pipe_stages[pipe] * pipe_widths[pipe] - 1))
    return strobe


def register_text(group, pipe_widths):
    if group.bits is None:
        return group.registers
    low, high = group.bits
    return f"{group.registers}, bits {low} to {high} of each {pipe_widths[group.pipe]}-bit stage"


# TABLES
def print_table(title, header, rows, out, file_name):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    print(f"\n{title}")
    print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                    for index, (cell, width) in enumerate(zip(header, widths))))
    for row in rows:
        print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))
    with open(out / file_name, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off power report by unit, cell class, clock and activity.")
    parser.add_argument("--record", default="build/signoff/r14_record_eco", help="sign-off output folder")
    parser.add_argument("--instances", help="per-instance power (default: RECORD/power/instances.tsv)")
    parser.add_argument("--activity", help="workload activity (default: RECORD/activity/activity.tcl)")
    parser.add_argument("--report", help="sign-off report (default: RECORD/report.json)")
    parser.add_argument("--netlist", default="build/eco/layout/kangaroo_csi.v")
    parser.add_argument("--def", dest="def_file", default="build/eco/layout/kangaroo_csi.def")
    parser.add_argument("--config", default="signoff/kangaroo_csi_eco.toml", help="sign-off configuration with the memory figures")
    parser.add_argument("--top-rtl", default="rtl/kangaroo_csi.sv")
    parser.add_argument("--out", default="build/power_baseline")
    args = parser.parse_args()

    record = Path(args.record)
    paths = {
        "report": Path(args.report or record / "report.json"),
        "instances": Path(args.instances or record / "power/instances.tsv"),
        "activity": Path(args.activity or record / "activity/activity.tcl"),
        "power script": record / "power/power.tcl",
        "clock list": record / "power/clocks.log",
        "netlist": Path(args.netlist),
        "DEF": Path(args.def_file),
        "configuration": Path(args.config),
        "top RTL": Path(args.top_rtl),
    }
    for what, path in paths.items():
        if not path.is_file():
            raise InputError(f"{what} {path}: not found")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # INPUTS
    figures = read_report(paths["report"])
    report = read_instances(paths["instances"])
    macro_mw = read_macro_figures(paths["configuration"])
    clock_port, period_s, clocked = read_clock(paths["clock list"])
    cells = read_liberty(read_liberty_list(paths["power script"]))
    top, ports, instances = read_netlist(paths["netlist"])
    components = read_def_components(paths["DEF"])
    activity = read_activity(paths["activity"])
    modules = read_top_modules(paths["top RTL"])
    pipe_widths = read_pipe_widths(paths["top RTL"])
    print(f"read {len(report)} instances of {top}, {len(instances)} in the netlist, "
          f"{len(activity)} activity entries, {len(cells)} Liberty cells")

    # INSTANCES AGAINST THE LAYOUT
    physical = set()
    for name, (master, *power) in report.items():
        if name in instances:
            if instances[name][0] != master:
                raise InputError(f"{name} is a {master} in the power report and a {instances[name][0]} in the netlist")
            continue
        if master in cells or components.get(name) != master:
            raise InputError(f"{name} ({master}) is in the power report but not in the netlist")
        if any(power):
            raise InputError(f"{name} ({master}) has power but no Liberty cell")
        physical.add(name)
    missing = [name for name in instances if name not in report]
    if missing:
        raise InputError(f"{len(missing)} netlist instances are not in the power report, first {missing[0]}")
    missing = [name for name in components if name not in report]
    if missing:
        raise InputError(f"{len(missing)} DEF components are not in the power report, first {missing[0]}")

    # TOTALS
    sums = [sum(row[index] for row in report.values()) for index in (1, 2, 3, 4)]
    for key, value in zip(("internal_power_mw", "switching_power_mw", "leakage_power_mw"), sums):
        if abs(value - figures[key]) > TOLERANCE_MW:
            raise InputError(f"{key}: instances add up to {value:.4f} mW, the power check says {figures[key]:.4f} mW")
    memories = collections.Counter(row[0] for row in report.values() if row[0] in macro_mw)
    memory_mw = sum(macro_mw[master] * count for master, count in memories.items())
    if abs(sums[3] + memory_mw - figures["power_mw"]) > TOLERANCE_MW:
        raise InputError(f"power_mw: instances {sums[3]:.4f} mW and memories {memory_mw:.4f} mW "
                         f"add up to {sums[3] + memory_mw:.4f} mW, the power check says {figures['power_mw']:.4f} mW")
    logic_mw = figures["power_mw"] - memory_mw

    # CLOCK NETWORK
    loads = build_connectivity(instances, cells)
    parent, gate_of, sink_driver = trace_clock(clock_port, instances, cells, loads)
    if len(sink_driver) != clocked:
        raise InputError(f"the clock reaches {len(sink_driver)} sinks, the power check counted {clocked}")
    registers = [name for name, (master, _) in instances.items() if cells[master]["sequential"]]
    unclocked = [name for name in registers if name not in sink_driver]
    if unclocked:
        raise InputError(f"{len(unclocked)} registers are not on the clock network, first {unclocked[0]}")
    clock_cells = set(parent)
    sinks_below = collections.defaultdict(list)
    for sink, above in sink_driver.items():
        while above is not None:
            sinks_below[above].append(sink)
            above = parent[above]

    # RATES
    cycles_per_second = 1.0 / period_s
    if clock_port not in activity:
        raise InputError(f"no activity for the clock port {clock_port}")
    clock_density = activity[clock_port][0]
    if abs(clock_density / cycles_per_second - 2.0) > 0.01:
        raise InputError(f"the activity toggles {clock_port} {clock_density:.4g} times a second, "
                         f"not twice in each {period_s:.4g} s period")

    def pin_activity(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            raise InputError(f"no activity for {key}")
        return activity[key]

    def output_pin(name):
        outputs = cells[instances[name][0]]["outputs"]
        if len(outputs) != 1:
            raise InputError(f"{name}: register with {len(outputs)} outputs")
        return outputs[0]

    rate = {}
    q_high = {}
    for name in registers:
        pin = output_pin(name)
        density, duty = pin_activity(name, pin)
        rate[name] = density / cycles_per_second
        # Synthesis keeps each register's polarity, so QN is high while the RTL register is low.
        q_high[name] = 1.0 - duty if pin == "QN" else duty

    gate_duty = {}
    for name in clock_cells:
        cell = cells[instances[name][0]]
        if cell["gate_in"]:
            if not cell["gate_enable"]:
                raise InputError(f"clock gate {name}: no enable pin in its Liberty cell")
            gate_duty[name] = pin_activity(name, cell["gate_enable"])[1]

    # CLASSES
    def class_of(name, master):
        if name in physical:
            return "fill-tap"
        cell = cells[master]
        if master in macro_mw:
            return "memory"
        if cell["sequential"]:
            return "register"
        if cell["gate_in"]:
            return "clock gate"
        if name in clock_cells:
            return "clock buffer"
        return "other"

    unit = attribute_units(instances, cells, loads, ports, clock_cells, sinks_below)
    for name in physical:
        unit[name] = "fill-tap"
    for name in unit.values():
        instance = name.split(".")[-1]
        if name.startswith(("u_", "g_")) and instance not in modules:
            raise InputError(f"unit {name}: no instance {instance} in the top RTL")

    def module_of(unit_name):
        instance = unit_name.split(".")[-1]
        return modules.get(instance, "-")

    # GROUP MEMBERSHIP
    pipe_stages = pipe_stages_of(registers, pipe_widths)
    groups = groups_present(GROUPS, pipe_stages, pipe_widths)
    member, group_members = members_of(groups, registers, pipe_widths)

    # PER-INSTANCE TABLE
    rows = []
    for name, (master, internal, switching, leakage, total) in sorted(report.items()):
        kind = class_of(name, master)
        clock = gate = ""
        toggles = idle = ""
        if kind in ("register", "memory"):
            clock = gate_of[name] or "free"
            gate = rtl_gate(gate_of[name]) or "free"
        if kind == "register":
            toggles = f"{rate[name]:.5f}"
            idle = "yes" if rate[name] < IDLE_RATE else "no"
        rows.append((name, master, kind, unit[name], module_of(unit[name]), clock, gate, toggles, idle,
                     member.get(name, ""), f"{internal:.6g}", f"{switching:.6g}", f"{leakage:.6g}", f"{total:.6g}"))
    with open(out / "instances.tsv", "w") as handle:
        handle.write("\t".join(["instance", "cell", "class", "unit", "module", "clock", "gate", "toggles_per_cycle",
                                "idle", "group", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    # TOTALS TABLE
    print_table(f"Power check total (mW), workload {figures['workload_ns']:.0f} ns, {1e9 * period_s:.3g} ns clock",
                ["part", "mW"],
                [["power check total", mw(figures["power_mw"])],
                 ["memories, fixed figures", mw(memory_mw)],
                 ["logic (instances)", mw(sums[3])],
                 ["  internal", mw(sums[0])], ["  switching", mw(sums[1])], ["  leakage", mw(sums[2])]],
                out, "totals.tsv")

    # CLASS TABLE
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, *power) in report.items():
        entry = by_class[class_of(name, master)]
        entry[0] += 1
        for index, value in enumerate(power):
            entry[index + 1] += value
    order = ["register", "clock gate", "clock buffer", "other", "memory", "fill-tap"]
    class_rows = [[kind, by_class[kind][0], *(mw(value) for value in by_class[kind][1:])] for kind in order if kind in by_class]
    class_rows.append(["total", sum(entry[0] for entry in by_class.values()),
                       *(mw(sum(entry[index] for entry in by_class.values())) for index in (1, 2, 3, 4))])
    print_table("By cell class (mW; memory rows exclude the fixed figures)",
                ["class", "cells", "internal", "switching", "leakage", "total"], class_rows, out, "classes.tsv")

    # UNIT TABLE
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for name, (master, *power) in report.items():
        entry = by_unit[unit[name]]
        kind = class_of(name, master)
        entry["cells"] += 1
        entry[kind] += power[3]
        entry["total"] += power[3]
        if kind == "register":
            entry["registers"] += 1
    unit_rows = []
    for name, entry in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
        unit_rows.append([name, module_of(name), entry["cells"], entry["registers"],
                          *(mw(entry[kind]) for kind in ("register", "clock gate", "clock buffer", "other", "memory")),
                          mw(entry["total"])])
    total_check = sum(entry["total"] for entry in by_unit.values())
    if abs(total_check - sums[3]) > 1e-6:
        raise InputError("the unit table does not add up to the instances' total")
    unit_rows.append(["total", "", sum(entry["cells"] for entry in by_unit.values()),
                      sum(entry["registers"] for entry in by_unit.values()), "", "", "", "", "", mw(total_check)])
    print_table("By unit (mW; unnamed cells go with the unit that most of their loads belong to)",
                ["unit", "module", "cells", "registers", "register", "clock gate", "clock buffer", "other", "memory", "total"],
                unit_rows, out, "units.tsv")

    # REGISTERS BY CLOCK AND ACTIVITY
    by_clock = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name in registers:
        gate = rtl_gate(gate_of[name])
        key = (unit[name], gate or "free")
        entry = by_clock[key]
        entry[0] += 1
        entry[1] += report[name][4]
        if rate[name] < IDLE_RATE:
            entry[2] += 1
            entry[3] += report[name][4]
    gate_rtl_duty = {rtl_gate(name): duty for name, duty in gate_duty.items()}
    clock_rows = []
    for (unit_name, gate), entry in sorted(by_clock.items()):
        state = "free" if gate == "free" else f"gate, enable high {gate_rtl_duty[gate]:.3f}"
        clock_rows.append([unit_name, gate, state, entry[0], mw(entry[1]), entry[2], mw(entry[3])])
    clock_rows.append(["total", "", "", sum(entry[0] for entry in by_clock.values()),
                       mw(sum(entry[1] for entry in by_clock.values())),
                       sum(entry[2] for entry in by_clock.values()), mw(sum(entry[3] for entry in by_clock.values()))])
    print_table(f"Registers by unit and clock (idle: output toggles under {IDLE_RATE:g} a cycle)",
                ["unit", "clock", "state", "registers", "mW", "idle", "idle mW"], clock_rows, out, "registers.tsv")

    # POOL
    pool = collections.defaultdict(lambda: [0, 0.0])
    for name in registers:
        if rate[name] >= IDLE_RATE:
            continue
        gate = rtl_gate(gate_of[name])
        if gate is None:
            clock = "free-running"
        else:
            clock = "gate open" if gate_rtl_duty[gate] > 0.5 else "gate shut"
        entry = pool[(area_of(unit[name]), clock)]
        entry[0] += 1
        entry[1] += report[name][4]
    pool_rows = [[area, clock, entry[0], mw(entry[1])]
                 for (area, clock), entry in sorted(pool.items(), key=lambda item: (item[0][1], -item[1][1]))]
    free_pool = [entry for (area, clock), entry in pool.items() if clock == "free-running"]
    pool_rows.append(["free-running pool", "", sum(entry[0] for entry in free_pool), mw(sum(entry[1] for entry in free_pool))])
    print_table("Idle registers by area and clock", ["area", "clock", "registers", "mW"], pool_rows, out, "pool.tsv")

    # PER-FLOP AND PER-GATE FIGURES
    quiet = collections.defaultdict(list)
    for name in registers:
        master = instances[name][0]
        data = pin_activity(name, "D")[0] / cycles_per_second if "D" in cells[master]["pins"] else 0.0
        if gate_of[name] is None and rate[name] < QUIET_RATE and data < QUIET_RATE:
            quiet[master].append(report[name][1])
    if not quiet:
        raise InputError("no quiet free-running register to take a flop's clock power from")
    every_quiet = [value for values in quiet.values() for value in values]
    flop_clock = {master: statistics.median(values) for master, values in quiet.items() if len(values) >= 3}
    flop_clock_default = statistics.median(every_quiet)

    def clock_power(name):
        return flop_clock.get(instances[name][0], flop_clock_default)

    leaf_power = 0.0
    leaf_sinks = 0
    for name in clock_cells:
        if gate_of[name] is not None or cells[instances[name][0]]["gate_in"]:
            continue
        below = [load for load, _ in loads.get(instances[name][1][cells[instances[name][0]]["outputs"][0]][0], [])]
        if below and all(load in sink_driver for load in below):
            leaf_power += report[name][4]
            leaf_sinks += len(below)
    leaf_per_flop = leaf_power / leaf_sinks

    points = [(duty, report[name][4]) for name, duty in gate_duty.items()]
    mean_duty = statistics.fmean(duty for duty, _ in points)
    mean_power = statistics.fmean(power for _, power in points)
    spread = sum((duty - mean_duty) ** 2 for duty, _ in points)
    if spread <= 0:
        raise InputError("the clock gates share one duty, so a gate's cost can't be fitted")
    gate_slope = sum((duty - mean_duty) * (power - mean_power) for duty, power in points) / spread
    gate_shut = mean_power - gate_slope * mean_duty

    # The same figure behind each RTL gate, scaled to an open gate, as a check.
    gated_leaves = collections.defaultdict(lambda: [0.0, 0])
    for name in clock_cells:
        gate = rtl_gate(gate_of[name])
        if gate is None or cells[instances[name][0]]["gate_in"]:
            continue
        below = [load for load, _ in loads.get(instances[name][1][cells[instances[name][0]]["outputs"][0]][0], [])]
        if below and all(load in sink_driver for load in below):
            gated_leaves[gate][0] += report[name][4]
            gated_leaves[gate][1] += len(below)

    unit_flop = flop_clock_default
    leaf_rows = []
    for gate, (power, sinks) in sorted(gated_leaves.items()):
        if gate_rtl_duty[gate] > 0:
            leaf_rows.append([f"  behind {gate}, at enable high {gate_rtl_duty[gate]:.3f}, scaled to open",
                              f"{1e3 * power / sinks / gate_rtl_duty[gate]:.3f}",
                              f"{power / sinks / gate_rtl_duty[gate] / unit_flop:.2f}"])
    print_table("Figures for the gate estimates (uW)",
                ["figure", "uW", "flop clocks"],
                [["flop clock, median of quiet free-running registers", f"{1e3 * unit_flop:.3f}", "1.00"],
                 ["leaf buffers and leaf nets, per free-running sink", f"{1e3 * leaf_per_flop:.3f}",
                  f"{leaf_per_flop / unit_flop:.2f}"],
                 *leaf_rows,
                 [f"clock gate, shut (fit over {len(points)} gates)", f"{1e3 * gate_shut:.3f}", f"{gate_shut / unit_flop:.2f}"],
                 ["clock gate, open", f"{1e3 * (gate_shut + gate_slope):.3f}", f"{(gate_shut + gate_slope) / unit_flop:.2f}"]],
                out, "figures.tsv")

    # BRANCH POINTS
    # A new gate is copied once for each column group that its registers sit in:
    # the deepest clock cell above a sink whose sinks are not all of its domain.
    domains = collections.defaultdict(set)
    for cell_name, sinks in sinks_below.items():
        domains[cell_name] = {rtl_gate(gate_of[sink]) for sink in sinks}

    def branch_point(sink):
        above = sink_driver[sink]
        while above is not None and len(domains[above]) == 1:
            above = parent[above]
        return above

    # CANDIDATES
    def strobe_high(strobe, index):
        kind, pattern = expand_strobe(strobe, index, pipe_stages, pipe_widths).split(":", 1)
        if kind == "pin":
            return pin_activity(*pattern.rsplit(".", 1))[1]
        matched = [name for name in registers if re.search(pattern, name)]
        if not matched:
            raise InputError(f"strobe {pattern} matches no register")
        return sum(q_high[name] for name in matched)

    # Synthesis names a register that has an enable in the RTL $_DFFE_ and the like.
    def has_enable(name):
        return re.search(r"\$_S?DFFC?E_", name) is not None

    candidate_rows = []
    legend = []
    totals = collections.defaultdict(float)
    for group in groups:
        keys = sorted(key for key in group_members if key[0] == group.name)
        count = saving_flops = saving_leaves = cost = now = 0.0
        duties = []
        floors = []
        clones_total = 0
        enabled = 0
        for _, index in keys:
            names = group_members[(group.name, index)]
            duty = min(1.0, sum(strobe_high(strobe, index) for strobe in group.strobes + [RESET_STROBE]))
            floor = max(rate[name] for name in names)
            if duty + 1e-3 < floor:
                raise InputError(f"group {group.name}{index}: enable high {duty:.4f} of cycles, "
                                 f"but a register toggles {floor:.4f} a cycle")
            columns = collections.Counter(branch_point(name) for name in names)
            clones = max(1, sum(-(-size // GROUP_MAXIMUM) for size in columns.values() if size >= GROUP_MINIMUM))
            for name in names:
                gate = gate_of[name]
                base = 1.0 if gate is None else gate_rtl_duty[rtl_gate(gate)]
                stopped = max(0.0, base - duty)
                saving_flops += stopped * clock_power(name)
                saving_leaves += stopped * leaf_per_flop
                now += report[name][4]
                enabled += has_enable(name)
            cost += clones * (gate_shut + gate_slope * duty)
            count += len(names)
            duties.append((duty, len(names)))
            floors.append(floor)
            clones_total += clones
        duty = sum(value * size for value, size in duties) / count
        net = saving_flops + saving_leaves - cost
        rtl_enable = "all" if enabled == count else "none" if enabled == 0 else f"{enabled} of {int(count)}"
        if rtl_enable == "all":
            totals[group.pool + " with RTL enable"] += max(0.0, net)
        totals[group.pool] += max(0.0, net)
        candidate_rows.append([group.name, group.pool, group.module, int(count), rtl_enable,
                               f"{duty:.4f}", f"{max(floors):.4f}", mw(now), clones_total, mw(cost),
                               mw(saving_flops), mw(saving_leaves), mw(net)])
        legend.append([group.name, register_text(group, pipe_widths), group.enable, group.note])
    candidate_rows.sort(key=lambda row: (row[1] != "free", -float(row[-1])))
    print_table("Candidate gates, ranked by net saving (mW; duty is the enable's estimated high fraction, "
                "the floor the fastest register's toggles a cycle)",
                ["group", "pool", "module", "registers", "RTL enable", "duty", "floor", "now",
                 "gates", "gate cost", "flops saved", "leaves saved", "net"],
                candidate_rows, out, "candidates.tsv")
    print_table("Candidate groups: registers and enables", ["group", "registers", "enable", "note"],
                legend, out, "candidate_groups.tsv")

    # REGISTERS LEFT AS THEY ARE
    left = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name in registers:
        if name in member or rate[name] >= IDLE_RATE:
            continue
        gate = rtl_gate(gate_of[name])
        if gate is not None and gate_rtl_duty[gate] < 0.5:
            continue
        base = re.sub(r"\$_\w+$", "", name)
        base = re.sub(r"(\[\d+\])+$", "", base)
        base = re.sub(r"\[\d+\]", "[*]", base)
        entry = left[(base, "free" if gate is None else "lane gate")]
        entry[0] += 1
        entry[1] += report[name][4]
        entry[2] = max(entry[2], rate[name])
        entry[3] += has_enable(name)
    left_rows = [[base, clock, entry[0], mw(entry[1]), f"{entry[2]:.4f}", entry[3]]
                 for (base, clock), entry in sorted(left.items(), key=lambda item: (item[0][1], -item[1][1]))]
    with open(out / "left.tsv", "w") as handle:
        handle.write("register\tclock\tregisters\tmW\tfloor\twith_rtl_enable\n")
        for row in left_rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")
    shown = [row for row in left_rows if row[2] >= 8]
    rest = [row for row in left_rows if row[2] < 8]
    for clock in ("free", "lane gate"):
        rows_of_clock = [row for row in rest if row[1] == clock]
        if rows_of_clock:
            shown.append([f"{len(rows_of_clock)} smaller names", clock, sum(row[2] for row in rows_of_clock),
                          mw(sum(float(row[3]) for row in rows_of_clock)),
                          f"{max(float(row[4]) for row in rows_of_clock):.4f}", sum(row[5] for row in rows_of_clock)])
    print_table("Idle registers on a free or open clock outside the groups (all in left.tsv)",
                ["register", "clock", "registers", "mW", "floor", "with RTL enable"], shown, out, "left_summary.tsv")

    # OUTCOME
    free_after = logic_mw - totals["free"]
    print_table("Logic power after gating (mW)", ["case", "mW"],
                [["release 1.1 logic", mw(logic_mw)],
                 ["free-running groups whose registers have an RTL enable", mw(logic_mw - totals["free with RTL enable"])],
                 ["all free-running groups", mw(free_after)],
                 ["and the lane groups", mw(free_after - totals["lane"])]],
                out, "outcome.tsv")
    grouped_pool = sum(1 for name in registers if name in member and rate[name] < IDLE_RATE and gate_of[name] is None)
    free_idle = sum(1 for name in registers if rate[name] < IDLE_RATE and gate_of[name] is None)
    print(f"\nfree-running idle registers in a candidate group: {grouped_pool} of {free_idle}")
    print(f"wrote {out}/instances.tsv and the tables beside it")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)
