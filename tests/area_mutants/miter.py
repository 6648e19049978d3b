#!/usr/bin/env python3
import argparse
import json
import sys

TOP = "kangaroo_csi"
MACROS = ("fakeram_256x64", "fakeram7_128x64")
READ_PORT = "rd_out"
PIN_PORTS = ("ce_in", "we_in", "addr_in", "wd_in")
FLOPS = ("$dff", "$dffe")


def fail(message):
    sys.exit(f"miter: {message}")


def load(path):
    return json.load(open(path))["modules"][TOP]


def bits_of(module, cell, port):
    return module["cells"][cell]["connections"][port]


def single(bits):
    if len(bits) != 1:
        fail(f"expected one bit, got {bits}")
    return bits[0]


class Allocator:
    def __init__(self, start):
        self.next = start

    def take(self, count=1):
        bits = list(range(self.next, self.next + count))
        self.next += count
        return bits


def logic_cell(kind, a, b, y):
    return {
        "type": kind,
        "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [a], "B": [b], "Y": [y]},
    }


# CLOCK GATES
# Every register on a gated clock becomes a register on clk that loads when
# the gate's enable or test enable is high at the edge, as the latch-based
# gate passes the edge exactly then. A memory on a gated clock gets the
# enable ANDed into its chip enable.
def gates_to_enables(module, alloc, prefix):
    cells = module["cells"]
    gates = {name: cell for name, cell in cells.items() if cell["type"] == "clock_gate"}
    gated = {}
    for name, cell in gates.items():
        gated[single(cell["connections"]["gated_clk"])] = name

    enable_of = {}

    def enable(clock_bit):
        if clock_bit not in gated:
            return None
        if clock_bit in enable_of:
            return enable_of[clock_bit]
        cell = gates[gated[clock_bit]]
        bit = alloc.take()[0]
        cells[f"{prefix}$gate_or${gated[clock_bit]}"] = logic_cell(
            "$or", single(cell["connections"]["enable"]), single(cell["connections"]["test_enable"]), bit)
        parent = enable(single(cell["connections"]["clk"]))
        if parent is not None:
            joined = alloc.take()[0]
            cells[f"{prefix}$gate_and${gated[clock_bit]}"] = logic_cell("$and", parent, bit, joined)
            bit = joined
        enable_of[clock_bit] = bit
        return bit

    converted = 0
    for name, cell in list(cells.items()):
        if cell["type"] == "clock_gate":
            continue
        for port, bits in list(cell["connections"].items()):
            if not any(b in gated for b in bits):
                continue
            clock_bit = single(bits)
            enable_bit = enable(clock_bit)
            if cell["type"] in MACROS and port == "clk":
                cell["connections"]["clk"] = [root_clock(gates, gated, clock_bit)]
                access = alloc.take()[0]
                cells[f"{prefix}$gate_and${name}"] = logic_cell(
                    "$and", single(cell["connections"]["ce_in"]), enable_bit, access)
                cell["connections"]["ce_in"] = [access]
                converted += 1
                continue
            if cell["type"] not in FLOPS or port != "CLK":
                fail(f"a gated clock reaches {cell['type']} {name} port {port}")
            cell["connections"]["CLK"] = [root_clock(gates, gated, clock_bit)]
            if cell["type"] == "$dff":
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = 1
                cell["port_directions"]["EN"] = "input"
                cell["connections"]["EN"] = [enable_bit]
            else:
                own = single(cell["connections"]["EN"])
                if not int(str(cell["parameters"]["EN_POLARITY"]), 2):
                    fail(f"{name} has an inverted enable")
                joined = alloc.take()[0]
                cells[f"{prefix}$gate_and${name}"] = logic_cell("$and", own, enable_bit, joined)
                cell["connections"]["EN"] = [joined]
            converted += 1
    for name in gates:
        del cells[name]
    return len(gates), converted


def root_clock(gates, gated, clock_bit):
    while clock_bit in gated:
        clock_bit = single(gates[gated[clock_bit]]["connections"]["clk"])
    return clock_bit


def shift(module, offset):
    def move(bits):
        return [b + offset if isinstance(b, int) else b for b in bits]
    for cell in module["cells"].values():
        cell["connections"] = {p: move(b) for p, b in cell["connections"].items()}
    for port in module["ports"].values():
        port["bits"] = move(port["bits"])
    for net in module["netnames"].values():
        net["bits"] = move(net["bits"])


def substitute(module, mapping):
    def move(bits):
        return [mapping.get(b, b) if isinstance(b, int) else b for b in bits]
    for cell in module["cells"].values():
        cell["connections"] = {p: move(b) for p, b in cell["connections"].items()}
    for port in module["ports"].values():
        port["bits"] = move(port["bits"])
    for net in module["netnames"].values():
        net["bits"] = move(net["bits"])


def highest_bit(module):
    bits = [b for n in module["netnames"].values() for b in n["bits"]]
    bits += [b for c in module["cells"].values() for v in c["connections"].values() for b in v]
    bits += [b for p in module["ports"].values() for b in p["bits"]]
    return max(b for b in bits if isinstance(b, int))


def bit_names(module):
    """Name of each bit: the public net that holds it, else any net."""
    names = {}
    for public in (False, True):
        for name, net in sorted(module["netnames"].items()):
            if name.startswith("$") == public:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    names[bit] = f"{name}[{index}]"
    return names


# ARBITRARY EQUAL START
# Each register's output passes through a multiplexer that shows a free
# start value in the first cycle. A register of the same name in both
# copies shares its start value, so both copies start in the same state.
# The reset tree starts as it stands in cycle 4 of a reset: synchronizer
# low, root and leaves asserted. Before that cycle the units run from their
# power-up state, where a mutant can change memory pins (see README).
RESET_TREE = {"u_reset.u_sync.sync_stage1": "0", "u_reset.u_sync.sync_stage2": "0",
              "u_reset.rst_root": "1", "u_reset.rst_leaf": "1"}


def reset_tree(module):
    fixed = {}
    for name, value in RESET_TREE.items():
        if name not in module["netnames"]:
            fail(f"no reset tree register {name}")
        for bit in module["netnames"][name]["bits"]:
            fixed[bit] = value
    return fixed


def start_values(module, alloc, first, prefix, names, shared):
    fixed = reset_tree(module)
    cells = module["cells"]
    values = []
    for name, cell in list(cells.items()):
        if cell["type"] not in FLOPS:
            continue
        old = cell["connections"]["Q"]
        width = len(old)
        new = alloc.take(width)
        start = []
        for bit in old:
            key = names.get(bit)
            if bit in fixed:
                start.append(fixed[bit])
            elif key is not None and key in shared:
                start.append(shared[key])
            else:
                value = alloc.take()[0]
                if key is not None:
                    shared[key] = value
                start.append(value)
                values.append(value)
        cell["connections"]["Q"] = new
        if cell["type"] == "$dffe":
            # The held value is the one shown, start value included.
            load = alloc.take(width)
            cells[f"{prefix}$hold${name}"] = {
                "type": "$mux",
                "parameters": {"WIDTH": width},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": old, "B": cell["connections"]["D"], "S": cell["connections"]["EN"],
                                "Y": load},
            }
            cell["type"] = "$dff"
            cell["connections"] = {"CLK": cell["connections"]["CLK"], "D": load, "Q": new}
            cell["port_directions"] = {"CLK": "input", "D": "input", "Q": "output"}
            cell["parameters"] = {"CLK_POLARITY": cell["parameters"]["CLK_POLARITY"], "WIDTH": width}
        module["netnames"][f"{prefix}$state${name}"] = {"hide_name": 1, "bits": new, "attributes": {}}
        cells[f"{prefix}$start${name}"] = {
            "type": "$mux",
            "parameters": {"WIDTH": width},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": new, "B": start, "S": [first], "Y": old},
        }
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("original")
    parser.add_argument("mutant")
    parser.add_argument("pair_json")
    parser.add_argument("miter_sv")
    parser.add_argument("--reset-cycles", type=int, default=4)
    args = parser.parse_args()

    gold = load(args.original)
    mutant = load(args.mutant)
    if set(gold["ports"]) != set(mutant["ports"]):
        fail("the copies have different ports")

    top = max(highest_bit(gold), highest_bit(mutant)) + 1
    shift(mutant, top)
    alloc = Allocator(2 * top + 2)

    report = {}
    for prefix, module in (("original", gold), ("mutant", mutant)):
        report[prefix] = gates_to_enables(module, alloc, prefix)
        for name, cell in module["cells"].items():
            if cell["type"].startswith("$") and ("$dff" in cell["type"] or "latch" in cell["type"]
                                                  or "$ff" == cell["type"] or "$sr" in cell["type"]):
                if cell["type"] not in FLOPS:
                    fail(f"{prefix} has a register of type {cell['type']} ({name})")

    ports = {}
    pair_cells = {}
    netnames = {}

    # SHARED INPUTS
    mapping = {}
    for name, port in gold["ports"].items():
        if port["direction"] == "input":
            mapping.update(zip(mutant["ports"][name]["bits"], port["bits"]))
            ports[name] = {"direction": "input", "bits": port["bits"]}
    substitute(mutant, mapping)

    # MEMORY CUTS
    macros = sorted(n for n, c in gold["cells"].items() if c["type"] in MACROS)
    if sorted(n for n, c in mutant["cells"].items() if c["type"] in MACROS) != macros:
        fail("the copies have different memories")
    mapping = {}
    pins = []
    for index, name in enumerate(macros):
        if gold["cells"][name]["type"] != mutant["cells"][name]["type"]:
            fail(f"memory {name} differs in type")
        read = bits_of(gold, name, READ_PORT)
        mapping.update(zip(bits_of(mutant, name, READ_PORT), read))
        ports[f"read_{index}"] = {"direction": "input", "bits": read}
        for pin in PIN_PORTS:
            for side, module in (("original", gold), ("mutant", mutant)):
                ports[f"{side}_mem_{index}_{pin}"] = {"direction": "output", "bits": bits_of(module, name, pin)}
        pins.append((index, name, len(bits_of(gold, name, "addr_in"))))
        del gold["cells"][name]
        del mutant["cells"][name]
    substitute(mutant, mapping)

    # START STATE
    first = alloc.take()[0]
    ports["first"] = {"direction": "input", "bits": [first]}
    shared = {}
    values = start_values(gold, alloc, first, "original", bit_names(gold), shared)
    paired_before = len(shared)
    values += start_values(mutant, alloc, first, "mutant", bit_names(mutant), shared)
    ports["start_value"] = {"direction": "input", "bits": values}

    # OUTPUTS
    outputs = []
    for name, port in gold["ports"].items():
        if port["direction"] == "output":
            outputs.append((name, len(port["bits"])))
            ports[f"original_{name}"] = {"direction": "output", "bits": port["bits"]}
            ports[f"mutant_{name}"] = {"direction": "output", "bits": mutant["ports"][name]["bits"]}

    for side, module in (("original", gold), ("mutant", mutant)):
        pair_cells.update({f"{side}.{n}": c for n, c in module["cells"].items()})
        for name, net in module["netnames"].items():
            netnames[f"{side}.{name}" if not name.startswith("$") else f"${side}.{name}"] = net
    for name, port in ports.items():
        netnames[name] = {"hide_name": 0, "bits": port["bits"], "attributes": {}}

    pair = {"creator": "tests/area_mutants/miter.py",
            "modules": {"mutant_pair": {"attributes": {}, "ports": ports, "cells": pair_cells,
                                        "netnames": netnames}}}
    json.dump(pair, open(args.pair_json, "w"))

    # MITER
    # Inputs other than scan_en and test_mode are shared and free. rst_n is
    # held low for the first reset_cycles cycles, the rest of a minimum
    # reset of 8 cycles.
    lines = ["module mutant_miter ("]
    inputs = [(n, len(p["bits"])) for n, p in gold["ports"].items()
              if p["direction"] == "input" and n not in ("scan_en", "test_mode")]
    declarations = [f"  input wire [{w - 1}:0] {n}" for n, w in inputs]
    declarations += [f"  input wire [63:0] read_{i}" for i, _, _ in pins]
    declarations += [f"  input wire [{len(values) - 1}:0] start_value", "  output wire bad"]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("""
  reg started = 1'b0;
  reg [4:0] reset_count = 5'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (reset_count != 5'd%d)
      reset_count <= reset_count + 5'd1;
  end
""" % args.reset_cycles)
    for name, width in outputs:
        lines.append(f"  wire [{width - 1}:0] original_{name}, mutant_{name};")
    for index, _, abits in pins:
        for side in ("original", "mutant"):
            lines.append(f"  wire {side}_mem_{index}_ce_in, {side}_mem_{index}_we_in;")
            lines.append(f"  wire [{abits - 1}:0] {side}_mem_{index}_addr_in;")
            lines.append(f"  wire [63:0] {side}_mem_{index}_wd_in;")
    connections = [f"    .{n}({n})" for n, _ in inputs if n != "rst_n"]
    connections += ["    .rst_n(rst_n && reset_count == 5'd%d)" % args.reset_cycles,
                    "    .scan_en(1'b0)", "    .test_mode(1'b0)", "    .first(!started)",
                    "    .start_value(start_value)"]
    connections += [f"    .read_{i}(read_{i})" for i, _, _ in pins]
    connections += [f"    .{s}_{n}({s}_{n})" for n, _ in outputs for s in ("original", "mutant")]
    connections += [f"    .{s}_mem_{i}_{p}({s}_mem_{i}_{p})" for i, _, _ in pins for p in PIN_PORTS
                    for s in ("original", "mutant")]
    lines.append("\n  mutant_pair u_pair (\n" + ",\n".join(connections) + "\n  );\n")

    # A memory's read data is shared, which is sound while both copies give
    # it the same accesses: the same enable, the address and write enable of
    # every access, and the data of every write.
    terms = [f"(original_{n} != mutant_{n})" for n, _ in outputs]
    for index, _, _ in pins:
        o = f"original_mem_{index}"
        m = f"mutant_mem_{index}"
        terms.append(f"({o}_ce_in != {m}_ce_in)")
        terms.append(f"({o}_ce_in && ({o}_we_in != {m}_we_in || {o}_addr_in != {m}_addr_in))")
        terms.append(f"({o}_ce_in && {o}_we_in && {o}_wd_in != {m}_wd_in)")
    lines.append("  assign bad = " + "\n    || ".join(terms) + ";\n")
    lines.append("endmodule")
    open(args.miter_sv, "w").write("\n".join(lines) + "\n")

    print(f"clock gates {report['original'][0]} / {report['mutant'][0]}, gated registers "
          f"{report['original'][1]} / {report['mutant'][1]}, memories {len(macros)}, "
          f"register bits named in the original {paired_before}, start values {len(values)}")


if __name__ == "__main__":
    main()
