#!/usr/bin/env python3
"""Miter of the 2.0 and 4.0 antenna groups with the products cut out."""
import argparse
import json
import re
import sys
from pathlib import Path

# Twiddle values of the delay stage (cosine and sine tables of csi_lane)
TWIDDLES = [0, 784, -784, 1448, -1448, 1892, -1892, 2047, -2048]

# Delay-stage products of 2.0 against the shared stage 1 of 4.0
LANE_PAIRS = {0: ("re_cos_high", "re_cos_low"), 1: ("im_sin_high", "im_sin_low"),
              2: ("re_sin_high", "re_sin_low"), 3: ("im_cos_high", "im_cos_low")}
LANE_WIDTHS = {"h20": 22, "l20": 23, "h40": 24, "l40": 25}


def fail(message):
    print(f"group_miter: {message}", file=sys.stderr)
    sys.exit(2)


class Side:
    def __init__(self, path, name):
        design = json.load(open(path))
        self.module = design["modules"]["csi_antenna_group"]
        self.name = name
        self.cells = self.module["cells"]
        self.next_bit = 1 + max(b for n in self.module["netnames"].values()
                                for b in n["bits"] if isinstance(b, int))
        self.bit_name = {}
        for net, info in sorted(self.module["netnames"].items(), key=lambda item: (-len(item[1]["bits"]), item[0])):
            if info["hide_name"]:
                continue
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int) and bit not in self.bit_name:
                    self.bit_name[bit] = (net, index, len(info["bits"]))

    def fresh(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, name, kind, parameters, connections, directions):
        self.cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters,
                            "attributes": {}, "port_directions": directions,
                            "connections": connections}

    def add_output(self, port, bits):
        # Buffer every exposed signal so that a port never shares a bit with
        # another port or holds a constant.
        out = self.fresh(len(bits))
        self.add_cell(f"$expose${port}", "$pos",
                      {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": len(bits)},
                      {"A": bits, "Y": out}, {"A": "input", "Y": "output"})
        self.module["ports"][port] = {"direction": "output", "bits": out}

    def register_q(self, name):
        found = [c["connections"]["Q"] for n, c in self.cells.items()
                 if c["type"] in ("$dff", "$dffe")
                 and (n == f"$driver${name}" or re.fullmatch(rf"\$memory\\{re.escape(name)}\$\d+", n))]
        if len(found) != 1:
            fail(f"{self.name}: {len(found)} registers named {name}")
        return found[0]

    def net(self, name):
        info = self.module["netnames"].get(name)
        if info is None:
            fail(f"{self.name}: no net {name}")
        return info["bits"]

    # CLOCK GATES
    # A register behind a gate loads when the gate's enable or test enable is
    # high at the clock edge, which is what the kit's latch-based cell does in
    # a single-clock design.
    def ungate(self):
        gates = {}
        for name, cell in list(self.cells.items()):
            if cell["type"] != "clock_gate":
                continue
            c = cell["connections"]
            enable = self.fresh(1)
            self.add_cell(f"$ungate${name}", "$or",
                          {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                          {"A": c["enable"], "B": c["test_enable"], "Y": enable},
                          {"A": "input", "B": "input", "Y": "output"})
            gates[c["gated_clk"][0]] = (c["clk"][0], enable[0])
            del self.cells[name]
        clock = self.net("clk")[0]
        count = 0
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind.startswith("$") and ("dff" in kind or "latch" in kind or kind.startswith("$sr")):
                if kind != "$dff":
                    fail(f"{self.name}: register {name} is a {kind}")
                clk = cell["connections"]["CLK"][0]
                if clk == clock:
                    continue
                if clk not in gates or gates[clk][0] != clock:
                    fail(f"{self.name}: register {name} on an unknown clock")
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = 1
                cell["connections"]["CLK"] = [clock]
                cell["connections"]["EN"] = [gates[clk][1]]
                cell["port_directions"]["EN"] = "input"
                count += 1
        return len(gates), count

    # REGISTER BITS
    def register_bits(self):
        names = {}
        for name, cell in self.cells.items():
            if cell["type"] not in ("$dff", "$dffe"):
                continue
            driver = re.match(r"\$driver\$(.*)$", name) or re.match(r"\$memory\\(.*)\$\d+$", name)
            for position, bit in enumerate(cell["connections"]["Q"]):
                if driver:
                    net = driver.group(1)
                    bits = self.module["netnames"].get(net, {}).get("bits", [])
                    index = bits.index(bit) if bit in bits else position
                elif bit in self.bit_name:
                    net, index, _ = self.bit_name[bit]
                else:
                    fail(f"{self.name}: register {name} has an unnamed bit")
                key = f"{normal(net)}[{index}]"
                width = len(cell["connections"]["Q"])
                if key in names:
                    fail(f"{self.name}: register bit {key} twice")
                names[key] = (bit, width)
        return names

    # PRODUCTS
    # Every wide multiplier is cut: its output becomes a free input of the
    # miter, and its operands are exposed for the assumptions.
    def cut_products(self, sources):
        cuts = []
        for name, cell in sorted(self.cells.items()):
            if cell["type"] != "$mul" or int(cell["parameters"]["Y_WIDTH"], 2) < 16:
                continue
            p = {k: int(cell["parameters"][k], 2) for k in ("A_WIDTH", "B_WIDTH", "Y_WIDTH", "A_SIGNED", "B_SIGNED")}
            if not (p["A_SIGNED"] and p["B_SIGNED"] and p["A_WIDTH"] == p["B_WIDTH"] == p["Y_WIDTH"]):
                fail(f"{self.name}: multiplier {name} is not a signed square one: {p}")
            src = cell["attributes"]["src"]
            file, line = re.match(r"(.*):(\d+)\.", src.split("|")[0]).groups()
            text = sources(file)[int(line) - 1].strip()
            target = re.match(r"([A-Za-z_]\w*(\[\d\])?)\s*<=", text)
            if not target:
                fail(f"{self.name}: multiplier {name} at {src} feeds no register: {text}")
            operand = self.bit_name.get(cell["connections"]["A"][0])
            if operand is None:
                fail(f"{self.name}: multiplier {name} has an unnamed operand")
            scope = operand[0].rsplit(".", 1)[0]
            cuts.append({"cell": name, "width": p["Y_WIDTH"], "target": target.group(1),
                         "scope": scope, "text": text,
                         "A": cell["connections"]["A"], "B": cell["connections"]["B"],
                         "Y": cell["connections"]["Y"]})
            del self.cells[name]
        offset = 0
        for cut in cuts:
            cut["offset"] = offset
            offset += cut["width"]
        width = offset
        self.module["ports"]["cut_y"] = {"direction": "input", "bits": [b for c in cuts for b in c["Y"]]}
        self.add_output("cut_a", [b for c in cuts for b in c["A"]])
        self.add_output("cut_b", [b for c in cuts for b in c["B"]])
        return cuts, width


def normal(net):
    return net.replace("g_own_multiply.", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gold")
    parser.add_argument("gate")
    parser.add_argument("out")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--whole", action="store_true", help="keep the multipliers (refutation runs)")
    parser.add_argument("--update-only", action="store_true",
                        help="hold the group in the update step after reset (refutation runs)")
    args = parser.parse_args()
    out = Path(args.out)

    cache = {}

    def sources(file):
        if file not in cache:
            path = Path(file)
            if not path.is_absolute():
                path = path.resolve()
            cache[file] = path.read_text().splitlines()
        return cache[file]

    gold = Side(args.gold, "gold")
    gate = Side(args.gate, "gate")
    report = []
    for side in (gold, gate):
        gates, registers = side.ungate()
        report.append(f"{side.name}: {gates} clock gates, {registers} registers behind them")

    # MATCHED REGISTERS
    gold_regs = gold.register_bits()
    gate_regs = gate.register_bits()
    matched = sorted(set(gold_regs) & set(gate_regs))
    for key in matched:
        if gold_regs[key][1] != gate_regs[key][1]:
            fail(f"register {key} differs in width")
    only_gold = sorted({k.rsplit("[", 1)[0] for k in set(gold_regs) - set(gate_regs)})
    only_gate = sorted({k.rsplit("[", 1)[0] for k in set(gate_regs) - set(gold_regs)})
    report.append(f"matched register bits: {len(matched)}")
    report.append("registers of 2.0 only: " + ", ".join(only_gold))
    report.append("registers of 4.0 only: " + ", ".join(only_gate))
    gold.add_output("regs", [gold_regs[k][0] for k in matched])
    gate.add_output("regs", [gate_regs[k][0] for k in matched])

    # INVARIANT SIGNALS
    probes = {"update_q": "update_q",
              "lane_active": "g_lane[0].u_lane.active",
              "lane_busy": "g_lane[0].u_lane.busy",
              "operand_cos": "g_lane[0].u_lane.operand_cos",
              "operand_sin": "g_lane[0].u_lane.operand_sin",
              "residual_busy": "g_slice[0].u_residual.busy"}
    for side in (gold, gate):
        for port, net in probes.items():
            side.add_output(f"probe_{port}", side.net(net))

    # Registers without a partner, for the pipeline relations
    lane = "g_lane[0].u_lane."
    residual = "g_slice[0].u_residual."
    shared = lane + "g_shared_multiply."
    unpaired = {"gold": {"lane_term_re": lane + "term_re", "lane_term_im": lane + "term_im",
                         "residual_s1_high": residual + "s1_high[0]", "residual_s1_low": residual + "s1_low[0]",
                         "residual_s2_re": residual + "s2_re", "residual_s2_im": residual + "s2_im"},
                "gate": {"s1_high": shared + "s1_high[0]", "s1_low": shared + "s1_low[0]",
                         "s1_conjugate": shared + "s1_conjugate",
                         "s2_re": shared + "s2_re", "s2_im": shared + "s2_im"}}
    for high, low in LANE_PAIRS.values():
        unpaired["gold"][high] = lane + high
        unpaired["gold"][low] = lane + low
    for side in (gold, gate):
        for port, name in unpaired[side.name].items():
            side.add_output(f"reg_{port}", side.register_q(name))
    flags = {"lane_partial_valid": lane + "partial_valid", "lane_term_valid": lane + "term_valid",
             "residual_s1_valid": residual + "s1_valid", "residual_s1_rewrite": residual + "s1_rewrite",
             "residual_s2_valid": residual + "s2_valid"}
    for port, net in flags.items():
        gold.add_output(f"probe_{port}", gold.net(net))
    # wb_valid runs from 1, so its stage 3 is bit 2 of the net
    gold.add_output("probe_residual_write_3", gold.net(residual + "wb_valid")[2:3])

    cut = {}
    if not args.whole:
        for side in (gold, gate):
            cut[side.name] = side.cut_products(sources)
            report.append(f"{side.name}: {len(cut[side.name][0])} multipliers cut")

    # PORTS
    ports = {}
    for side in (gold, gate):
        ports[side.name] = {p: (i["direction"], len(i["bits"])) for p, i in side.module["ports"].items()}
    design_ports = {p: d for p, d in ports["gold"].items()
                    if not p.startswith(("regs", "reg_", "probe_", "cut_"))}
    gate_design_ports = {p: d for p, d in ports["gate"].items()
                         if not p.startswith(("regs", "reg_", "probe_", "cut_"))}
    if design_ports != gate_design_ports:
        fail("the groups have different ports")

    for side, module_name in ((gold, "group_2v0"), (gate, "group_4v0")):
        json.dump({"creator": "area/formal/group_miter.py",
                   "modules": {module_name: side.module}}, open(out / f"{module_name}.json", "w"))

    # HARNESS
    lines = ["// Generated by area/formal/group_miter.py.", "module group_miter (input clk);"]
    for name, (direction, width) in sorted(design_ports.items()):
        if name == "clk" or direction != "input":
            continue
        lines.append(f"  (* anyseq *) reg [{width - 1}:0] {name};")
    instance_ports = {}
    for side in ("gold", "gate"):
        conns = []
        for name, (direction, width) in sorted(ports[side].items()):
            if name == "clk":
                conns.append(".clk(clk)")
            elif direction == "input" and name != "cut_y":
                conns.append(f".{name}({name})")
            elif name == "cut_y":
                lines.append(f"  (* anyseq *) reg [{width - 1}:0] {side}_cut_y;")
                conns.append(f".cut_y({side}_cut_y)")
            else:
                lines.append(f"  wire [{width - 1}:0] {side}_{name};")
                conns.append(f".{name}({side}_{name})")
        instance_ports[side] = conns
    lines.append(f"  group_2v0 gold ({', '.join(instance_ports['gold'])});")
    lines.append(f"  group_4v0 gate ({', '.join(instance_ports['gate'])});")
    lines += ["",
              "  reg started;",
              "  initial started = 1'b0;",
              "  always @(posedge clk) started <= 1'b1;",
              "",
              "  // FROM RESET",
              "  // The state of 2.0 at power-up is chosen from that of 4.0: a paired",
              "  // register takes its partner's value, and both users of the shared",
              "  // product registers take theirs.",
              "  always @* if ($initstate) begin",
              "    assume (rst);",
              "    assume (gold_regs == gate_regs);",
              "    assume (gold_reg_lane_term_re == gate_reg_s2_re[29:0]);",
              "    assume (gold_reg_lane_term_im == gate_reg_s2_im[29:0]);",
              "    assume (gold_reg_residual_s1_high == gate_reg_s1_high);",
              "    assume (gold_reg_residual_s1_low == gate_reg_s1_low);",
              "    assume (gold_reg_residual_s2_re == gate_reg_s2_re);",
              "    assume (gold_reg_residual_s2_im == gate_reg_s2_im);",
              "  end",
              "",
              "  // Functional mode only: the gates open on their enables.",
              "  always @* assume (!scan_en);",
              "",
              "  // A state that has not been clocked yet is the reset cycle.",
              "  always @* if (!started) assume (rst);",
              ""]

    if args.update_only:
        lines += ["  // A counterexample search needs only the update step, which keeps",
                  "  // the lane idle and the search short.",
                  "  always @* if (started) assume (update && !pass_start);",
                  ""]

    if not args.whole:
        lines += cut_assumptions(cut)

    lines += ["  // OUTPUTS AND REGISTERS", "  always @* begin"]
    for name, (direction, width) in sorted(design_ports.items()):
        if direction == "output":
            lines.append(f"    {name}_equal: assert (gold_{name} == gate_{name});")
    lines += ["    registers_equal: assert (gold_regs == gate_regs);", "  end", ""]

    twiddle = " || ".join(f"$signed(gold_probe_operand_{{t}}) == {v}" for v in TWIDDLES)
    lines += ["  // STEPS",
              "  always @* if (started) begin",
              "    lane_idle_in_update: assert (!gold_probe_update_q || !gold_probe_lane_active);",
              "    residual_idle_in_correlation: assert (gold_probe_update_q || !gold_probe_residual_busy);",
              "    lane_busy_when_active: assert (gold_probe_lane_active || !gold_probe_lane_busy);",
              f"    cos_in_table: assert ({twiddle.format(t='cos')});",
              f"    sin_in_table: assert ({twiddle.format(t='sin')});",
              "    lane_idle_products: assert (!gold_probe_update_q || (!gold_probe_lane_partial_valid && !gold_probe_lane_term_valid));",
              "    residual_idle_products: assert (gold_probe_update_q || (!gold_probe_residual_s1_valid && !gold_probe_residual_s2_valid));",
              "    lane_split: assert (!gold_probe_lane_partial_valid || (!gate_reg_s1_conjugate",
              *[f"      && {lane_sum('gold', k)} == {lane_sum('gate', k)}" for k in range(4)],
              "    ));",
              "    residual_stage_1: assert (!gold_probe_residual_s1_valid || (gate_reg_s1_conjugate == !gold_probe_residual_s1_rewrite",
              "      && gold_reg_residual_s1_high == gate_reg_s1_high && gold_reg_residual_s1_low == gate_reg_s1_low));",
              "  end",
              "",
              "  // SECOND STAGE",
              "  // These hold from power-up by the choice above, so they are asserted",
              "  // in the reset cycle too.",
              "  always @* begin",
              "    lane_term: assert (!gold_probe_lane_term_valid",
              "      || (gold_reg_lane_term_re == gate_reg_s2_re[29:0] && gold_reg_lane_term_im == gate_reg_s2_im[29:0]));",
              "    residual_term: assert (!(gold_probe_residual_s2_valid || gold_probe_residual_write_3)",
              "      || (gold_reg_residual_s2_re == gate_reg_s2_re && gold_reg_residual_s2_im == gate_reg_s2_im));",
              "  end",
              "endmodule"]
    (out / "group_miter.sv").write_text("\n".join(lines) + "\n")
    for number, twiddle in enumerate(TWIDDLES):
        (out / f"lane_lemma_{number}.sv").write_text(lane_lemma([twiddle]))
    (out / "lane_lemma_zero_extended.sv").write_text(lane_lemma([-784], zero_extend=True))
    (out / "miter.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


def lane_sum(side, k):
    # Weighted pair of a delay-stage product, 40 bits. The shared stage 1 is
    # a mapped memory, word 0 in the lowest bits.
    if side == "gold":
        high, low = LANE_PAIRS[k]
        return f"(40'($signed(gold_reg_{high})) * 64 + 40'($signed(gold_reg_{low})))"
    return (f"(40'($signed(gate_reg_s1_high[{24 * k + 23}:{24 * k}])) * 256"
            f" + 40'($signed(gate_reg_s1_low[{25 * k + 24}:{25 * k}])))")


def value(signal, lo, width, bits=40):
    return f"{bits}'($signed({signal}[{lo + width - 1}:{lo}]))"


def in_range(signal, lo, width, narrow):
    v = value(signal, lo, width)
    return f"({v} >= -{1 << (narrow - 1)} && {v} < {1 << (narrow - 1)})"


def cut_assumptions(cut):
    gold_cuts, _ = cut["gold"]
    gate_cuts, _ = cut["gate"]
    lines = ["  // PRODUCTS"]

    # The same product of the same operands: 2.0's residual stage 1 against
    # the shared stage 1 of 4.0, and the lane squares.
    def key(c, shared_scope):
        scope = c["scope"].replace("g_own_multiply", "").replace("..", ".").rstrip(".")
        if "g_shared_multiply" in c["scope"]:
            scope = shared_scope
        return (scope, re.sub(r"\s+", " ", c["text"]))

    gold_keys = {key(c, None): c for c in gold_cuts}
    lane_cuts = []
    pairs = 0
    for c in gate_cuts:
        k = key(c, "g_slice[0].u_residual")
        if k in gold_keys:
            g = gold_keys.pop(k)
            if g["width"] != c["width"]:
                fail(f"multiplier {k} differs in width")
            s, w = c["offset"], c["width"]
            t = g["offset"]
            lines.append(f"  always @* if (gold_cut_a[{t + w - 1}:{t}] == gate_cut_a[{s + w - 1}:{s}] && "
                         f"gold_cut_b[{t + w - 1}:{t}] == gate_cut_b[{s + w - 1}:{s}]) "
                         f"assume (gold_cut_y[{t + w - 1}:{t}] == gate_cut_y[{s + w - 1}:{s}]);")
            pairs += 1
        if "g_shared_multiply" in c["scope"]:
            lane_cuts.append(c)

    # Delay-stage products: 2.0's 16 x 6 and 16 x 7 pair against 4.0's
    # 16 x 8 and 16 x 9 pair on the same operand and twiddle.
    groups = 0
    for k, (high20, low20) in LANE_PAIRS.items():
        found = {}
        for c in gold_cuts:
            if c["target"] in (high20, low20) and c["scope"].startswith("g_lane[0].u_lane"):
                found["h20" if c["target"] == high20 else "l20"] = c
        for c in lane_cuts:
            if c["target"] == f"s1_high[{k}]":
                found["h40"] = c
            elif c["target"] == f"s1_low[{k}]":
                found["l40"] = c
        if not found:
            continue
        if set(found) != set(LANE_WIDTHS):
            fail(f"delay-stage product {k}: found only {sorted(found)}")
        for role, width in LANE_WIDTHS.items():
            if found[role]["width"] != width:
                fail(f"delay-stage product {k}: {role} is {found[role]['width']} bits wide")
        lines.append(f"  always @* if ({lane_premise(found)})")
        lines.append(f"    assume ({lane_conclusion(found)});")
        groups += 1
    lines.append("")
    print(f"cut pairs: {pairs} same-product, {groups} delay-stage groups;"
          f" unpaired 2.0 products: {sorted(c['target'] for c in gold_keys.values() if c['target'] not in sum(LANE_PAIRS.values(), ()))}")
    leftover = [c for c in gold_keys.values() if c["target"] not in sum(LANE_PAIRS.values(), ())]
    leftover += [c for c in gate_cuts if "g_shared_multiply" not in c["scope"]
                 and key(c, None) not in {key(g, None) for g in gold_cuts}]
    if leftover:
        fail("products without a partner: " + ", ".join(c["target"] for c in leftover))
    return lines


def signal(role, what):
    return ("gold_cut_" if role.endswith("20") else "gate_cut_") + what


def split(twiddle, zero_extend=False):
    # Operand halves of a twiddle as 2.0 (6 + 6 bits) and 4.0 (8 + 8 bits) feed them
    wide = twiddle & 0xfff if zero_extend else twiddle
    return {"h20": twiddle >> 6, "l20": twiddle & 63, "h40": wide >> 8, "l40": twiddle & 255}


def lane_premise(found, values=TWIDDLES, zero_extend=False):
    a = {r: value(signal(r, "a"), c["offset"], c["width"]) for r, c in found.items()}
    b = {r: value(signal(r, "b"), c["offset"], c["width"]) for r, c in found.items()}
    terms = [f"{a['h20']} == {a[r]}" for r in ("l20", "h40", "l40")]
    terms.append(in_range(signal("h20", "a"), found["h20"]["offset"], found["h20"]["width"], 16))
    cases = []
    for twiddle in values:
        halves = split(twiddle, zero_extend)
        cases.append("(" + " && ".join(f"{b[r]} == {halves[r]}" for r in found) + ")")
    terms.append("(" + " || ".join(cases) + ")")
    return " && ".join(terms)


def lane_conclusion(found):
    y = {r: value(signal(r, "y"), c["offset"], c["width"]) for r, c in found.items()}
    return f"{y['h20']} * 64 + {y['l20']} == {y['h40']} * 256 + {y['l40']}"


def lane_lemma(values, zero_extend=False):
    # The delay-stage assumption, with the real products in place of the cuts
    found, offset = {}, {"gold": 0, "gate": 0}
    for role, width in LANE_WIDTHS.items():
        side = "gold" if role.endswith("20") else "gate"
        found[role] = {"offset": offset[side], "width": width}
        offset[side] += width
    lines = ["// Generated by area/formal/group_miter.py.", "module lane_lemma ("]
    ports = []
    for side in ("gold", "gate"):
        ports += [f"  input  logic [{offset[side] - 1}:0] {side}_cut_a",
                  f"  input  logic [{offset[side] - 1}:0] {side}_cut_b"]
    ports.append("  output logic fails")
    lines += [",\n".join(ports), ");"]
    for side in ("gold", "gate"):
        lines.append(f"  logic [{offset[side] - 1}:0] {side}_cut_y;")
    for role, c in found.items():
        side = "gold" if role.endswith("20") else "gate"
        hi, lo = c["offset"] + c["width"] - 1, c["offset"]
        lines.append(f"  assign {side}_cut_y[{hi}:{lo}] = $signed({side}_cut_a[{hi}:{lo}]) * $signed({side}_cut_b[{hi}:{lo}]);")
    lines.append(f"  assign fails = ({lane_premise(found, values, zero_extend)})")
    lines.append(f"    && !({lane_conclusion(found)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
