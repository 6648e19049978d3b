#!/usr/bin/env python3
import argparse
import sys

ORIGINAL = "u_pair.original."
MUTANT = "u_pair.mutant."


def read_aiger(path):
    data = open(path, "rb").read()
    end = data.index(b"\n")
    header = data[:end].split()
    if header[0] != b"aig":
        sys.exit("correspond: binary AIGER expected")
    _, inputs, latches, outputs, ands = map(int, header[1:6])
    pos = end + 1
    nexts, inits = [], []
    for _ in range(latches):
        end = data.index(b"\n", pos)
        fields = data[pos:end].split()
        nexts.append(int(fields[0]))
        inits.append(int(fields[1]) if len(fields) > 1 else 0)
        pos = end + 1
    outs = []
    for _ in range(outputs):
        end = data.index(b"\n", pos)
        outs.append(int(data[pos:end]))
        pos = end + 1
    gates = []
    for index in range(ands):
        lhs = 2 * (inputs + latches + 1 + index)
        deltas = []
        for _ in range(2):
            value = shift = 0
            while True:
                byte = data[pos]
                pos += 1
                value |= (byte & 0x7F) << shift
                shift += 7
                if not byte & 0x80:
                    break
            deltas.append(value)
        right0 = lhs - deltas[0]
        gates.append((right0, right0 - deltas[1]))
    return inputs, nexts, inits, outs, gates


def latch_names(path):
    names = {}
    for line in open(path):
        fields = line.split()
        if fields[0] == "latch":
            names.setdefault(int(fields[1]), []).append(f"{fields[3]}[{fields[2]}]")
    return names


def stripped(name, prefix):
    side = prefix.split(".")[1]
    return name[len(prefix):].replace(f"{side}$", "", 1)


class Strash:
    """A structurally hashed AIG built on top of the inputs and latches."""

    def __init__(self, leaves):
        self.table = {}
        self.gates = []
        self.next_var = leaves + 1

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == (b ^ 1):
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        lit = self.table.get(key)
        if lit is None:
            lit = 2 * self.next_var
            self.next_var += 1
            self.table[key] = lit
            self.gates.append((lit, a, b))
        return lit


def rebuild(inputs, latch_count, gates, substitute):
    """Literal of every old variable after replacing latches by substitute."""
    strash = Strash(inputs + latch_count)
    lits = list(range(0, 2 * (inputs + latch_count + 1), 2))
    for latch, target in substitute.items():
        lits[inputs + 1 + latch] = 2 * (inputs + 1 + target)
    for right0, right1 in gates:
        a = lits[right0 >> 1] ^ (right0 & 1)
        b = lits[right1 >> 1] ^ (right1 & 1)
        lits.append(strash.conj(a, b))
    return lits, strash


def mapped(lits, lit):
    return lits[lit >> 1] ^ (lit & 1)


def write_aiger(path, inputs, latch_nexts, outputs, gates):
    """gates: (lhs, a, b) with every literal already in the final numbering."""
    latch_count = len(latch_nexts)
    out = bytearray(f"aig {inputs + latch_count + len(gates)} {inputs} {latch_count} "
                    f"{len(outputs)} {len(gates)}\n".encode())
    for lit in latch_nexts:
        out += f"{lit}\n".encode()
    for lit in outputs:
        out += f"{lit}\n".encode()
    for lhs, a, b in gates:
        if a < b:
            a, b = b, a
        for delta in (lhs - a, a - b):
            while delta >= 0x80:
                out.append((delta & 0x7F) | 0x80)
                delta >>= 7
            out.append(delta)
    open(path, "wb").write(bytes(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("aiger")
    parser.add_argument("map")
    parser.add_argument("reduced")
    args = parser.parse_args()

    inputs, nexts, inits, outs, gates = read_aiger(args.aiger)
    if any(inits):
        sys.exit("correspond: every latch must start at 0")
    names = latch_names(args.map)
    latch_count = len(nexts)

    # PAIRS
    # A latch can carry several names. Latches of the two copies pair up
    # where they share one.
    original = {}
    for latch, labels in names.items():
        for label in labels:
            if label.startswith(ORIGINAL):
                original.setdefault(stripped(label, ORIGINAL), latch)
    pairs = {}
    for latch, labels in names.items():
        for label in labels:
            if label.startswith(MUTANT) and stripped(label, MUTANT) in original:
                pairs[latch] = original[stripped(label, MUTANT)]
                break
    if len(set(pairs.values())) != len(pairs):
        sys.exit("correspond: a latch of the original pairs with two of the mutant")

    # GREATEST FIXED POINT
    # Both latches of a pair start at 0. A pair is kept while its two next
    # states are the same node once every kept pair is merged, so the kept
    # set is inductive and each mutant latch can be replaced by its partner.
    rounds = 0
    while True:
        rounds += 1
        lits, strash = rebuild(inputs, latch_count, gates, pairs)
        dropped = [m for m, o in pairs.items() if mapped(lits, nexts[m]) != mapped(lits, nexts[o])]
        print(f"round {rounds}: {len(pairs)} pairs merged, {len(dropped)} differ")
        if not dropped:
            break
        for m in dropped:
            del pairs[m]

    bad = [mapped(lits, lit) for lit in outs]
    unpaired = sorted(names[m][0] for m in range(latch_count)
                      if m in names and names[m][0].startswith(MUTANT) and m not in pairs)
    for name in unpaired[:40]:
        print(f"differs: {name}")
    if len(unpaired) > 40:
        print(f"differs: {len(unpaired) - 40} more")

    # REDUCED MITER
    # Cone of influence of the output over the merged graph, renumbered.
    needed_latches = []
    seen = set()
    stack = [lit >> 1 for lit in bad]
    gate_of = {lhs >> 1: (a, b) for lhs, a, b in strash.gates}
    order = []
    visited = set()
    while stack:
        var = stack.pop()
        if var in visited or var == 0:
            continue
        visited.add(var)
        if var in gate_of:
            a, b = gate_of[var]
            stack.extend((a >> 1, b >> 1))
        elif var > inputs:
            latch = var - inputs - 1
            if latch not in seen:
                seen.add(latch)
                needed_latches.append(latch)
                stack.append(mapped(lits, nexts[latch]) >> 1)
    needed_latches.sort()
    renumber = {0: 0}
    for i in range(1, inputs + 1):
        renumber[i] = i
    for index, latch in enumerate(needed_latches):
        renumber[inputs + 1 + latch] = inputs + 1 + index
    next_var = inputs + len(needed_latches) + 1
    new_gates = []
    for lhs, a, b in strash.gates:
        if lhs >> 1 in visited:
            renumber[lhs >> 1] = next_var
            new_gates.append((2 * next_var, a, b))
            next_var += 1

    def final(lit):
        return 2 * renumber[lit >> 1] + (lit & 1)

    new_gates = [(lhs, final(a), final(b)) for lhs, a, b in new_gates]
    latch_nexts = [final(mapped(lits, nexts[latch])) for latch in needed_latches]
    write_aiger(args.reduced, inputs, latch_nexts, [final(lit) for lit in bad], new_gates)
    print(f"reduced: {len(needed_latches)} latches of {latch_count}, {len(new_gates)} and gates, "
          f"output {'constant 0' if bad == [0] else 'open'}")
    names_out = open(args.reduced + ".latches", "w")
    for index, latch in enumerate(needed_latches):
        names_out.write(f"{index} {' '.join(names.get(latch, ['?']))}\n")


if __name__ == "__main__":
    main()
