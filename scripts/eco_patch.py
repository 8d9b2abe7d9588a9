#!/usr/bin/env python3
"""Logic patch of a functional ECO: what the routed netlist lacks against a netlist synthesized from
the patched RTL.

Both netlists are read as yosys JSON (flat, cells as black boxes; scripts/eco_netlists.ys). Their
flip-flops are matched by name, the two hierarchy separators of the routed database ('/' for the
units that synthesis kept, '.' for the others) read as one. Both are simulated with the same random
words on the shared leaves (rounds with ones and zeros equally likely, with ones at 1/8 and 7/8, and
at 1/32 and 31/32, so that an address decode, a state that needs many equal bits, or the OR of many
valid bits is seen at both values): input ports, flip-flop states and memory outputs, with scan_en and
test_mode at 0 (functional mode). Two registers that synthesis of one netlist merged and of the
other kept apart are paired by the signature of their D input, and the simulation repeats until no
pair is added.

A register of the routed netlist whose D signature differs from that of its namesake, a new
register and an output port whose signature differs are the patch's targets. Each target's cone in
the synthesized netlist is copied gate by gate back to nets that the routed netlist already holds
with the same signature (or its complement, through an inverter) and the same leaves. A signature
is trusted only where it is informative (at least 16 ones and 16 zeros), so that a constant net is
rebuilt from its inputs rather than taken from a net that only looks the same in the simulation;
a two-input resubstitution over existing nets only where it is balanced (between 1% and 99% ones). The formal
equivalence check of sign-off decides whether the patched database is right; this script finds the
patch and fails where it cannot.

Writes a JSON patch for flow/eco_apply.tcl and prints a summary.
Usage: eco_patch.py --cells cells.json --routed a.json --synthesized c.json --hier c_hier.json --out patch.json
"""
import argparse
import json
import random
import re
import sys

LEAF_INDEX = {}
ROUND = 4096
ROUNDS = ("1/2", "1/8", "7/8", "1/2", "1/32", "31/32")
WIDTH = ROUND * len(ROUNDS)
MASK = (1 << WIDTH) - 1
CONSTANT_ZERO_PORTS = ("scan_en", "test_mode")


def compile_function(expr):
    text = expr.replace("!", " ~").replace("*", "&").replace("+", "|").replace("^", "^")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expr)))
    if expr.strip() in ("0", "1"):
        value = MASK if expr.strip() == "1" else 0
        return [], lambda *args: value
    code = f"lambda {', '.join(names)}: ({text}) & MASK"
    return names, eval(code, {"MASK": MASK})


class Netlist:
    def __init__(self, path, cells, kept=()):
        top = json.load(open(path))["modules"]["molalla_pru"]
        self.ports = top["ports"]
        self.cells = {n: c for n, c in top["cells"].items() if c["type"] != "$scopeinfo"}
        self.lib = cells
        self.kept = kept
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            kind = self.kind(name)
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise SystemExit(f"{path}: net {bit} has two drivers")
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
        self.bit_name = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, str):
                    continue
                self.bit_name[bit] = f"{port}[{index}]" if len(info["bits"]) > 1 else port
                if info["direction"] == "input":
                    self.driver[bit] = ("<port>", port, index)
                else:
                    self.loads.setdefault(bit, []).append(("<port>", port, index))
        for name, info in top["netnames"].items():
            if info.get("hide_name"):
                continue
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, str) or bit in self.bit_name:
                    continue
                self.bit_name[bit] = f"{name}[{index}]" if len(info["bits"]) > 1 else name
        self.flops = {self.key(n): n for n in self.cells if self.kind(n) == "flop"}

    def kind(self, name):
        return self.lib[self.cells[name]["type"]]["kind"]

    def key(self, name):
        return name.replace("/", ".")

    def db_name(self, name):
        for unit in self.kept:
            if name.startswith(unit + "."):
                return unit + "/" + name[len(unit) + 1:]
        return name

    def simulate(self, leaf_value, leaf_key):
        """Signatures of every net; leaf_value(kind, key) gives the random word of a leaf. The structural
        support of every net (the leaves it reads, as a bit set over LEAF_INDEX) goes to self.support;
        leaf_key(kind, key) names a leaf the same way in both netlists."""
        value = {}
        support = {}
        self.support = support

        def leaf(bit, kind, key):
            support[bit] = 1 << LEAF_INDEX.setdefault(leaf_key(kind, key), len(LEAF_INDEX))

        order = []
        for bit, (name, pin, index) in self.driver.items():
            if name == "<port>":
                value[bit] = leaf_value("port", f"{pin}[{index}]")
                leaf(bit, "port", f"{pin}[{index}]")
            else:
                kind = self.kind(name)
                if kind == "flop":
                    state = leaf_value("flop", self.key(name))
                    value[bit] = state if pin == "Q" else (~state & MASK)
                    leaf(bit, "flop", self.key(name))
                elif kind == "macro":
                    value[bit] = leaf_value("macro", f"{self.key(name)}/{pin}[{index}]")
                    leaf(bit, "macro", f"{self.key(name)}/{pin}[{index}]")
                elif kind == "tie":
                    value[bit] = MASK if self.lib[self.cells[name]["type"]]["function"][pin] == "1" else 0
                    support[bit] = 0
                elif kind in ("icg", "latch"):
                    value[bit] = leaf_value("clock", f"{self.key(name)}/{pin}")
                    leaf(bit, "clock", f"{self.key(name)}/{pin}")
        # combinational cells in topological order
        pending = {}
        ready = []
        for name, cell in self.cells.items():
            if self.kind(name) != "comb":
                continue
            count = 0
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    for bit in bits:
                        if not isinstance(bit, str) and bit not in value:
                            count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        waiting = {}
        for name in pending:
            cell = self.cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    for bit in bits:
                        if not isinstance(bit, str) and bit not in value:
                            waiting.setdefault(bit, []).append(name)
        functions = {}
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            cell = self.cells[name]
            kind = cell["type"]
            if kind not in functions:
                functions[kind] = {pin: compile_function(expr) for pin, expr in self.lib[kind]["function"].items()}
            inputs = {}
            reads = 0
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    bit = bits[0]
                    if isinstance(bit, str):
                        inputs[pin] = MASK if bit == "1" else 0
                    else:
                        inputs[pin] = value[bit]
                        reads |= support[bit]
            for pin, (names, function) in functions[kind].items():
                if pin not in cell["connections"]:
                    continue
                bit = cell["connections"][pin][0]
                result = function(*[inputs[n] for n in names])
                value[bit] = result
                support[bit] = reads
                for other in waiting.get(bit, ()):
                    pending[other] -= 1
                    if pending[other] == 0:
                        ready.append(other)
        if done != len(pending):
            stuck = [n for n, c in pending.items() if c > 0][:5]
            raise SystemExit(f"combinational loop or undriven input: {len(pending) - done} cells left, {stuck}")
        return value

    def pin_value(self, value, name, pin):
        bit = self.cells[name]["connections"][pin][0]
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        if bit not in value:
            raise SystemExit(f"{name}/{pin}: undriven net {bit}")
        return value[bit]


def balanced(word):
    ones = bin(word).count("1")
    return WIDTH // 100 <= ones <= WIDTH - WIDTH // 100


# Run e1's second patch copied the STATUS bits' stream-gate OR gate by gate (17 levels, -650 ps at
# global route), since the OR of many valid bits is 1 in nearly every pattern and was never matched.
# With the same leaves required, a signature with a few of each value is enough to stand for a net.
INFORMATIVE = 16


def informative(word):
    ones = bin(word).count("1")
    return INFORMATIVE <= ones <= WIDTH - INFORMATIVE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--hier", required=True, help="yosys JSON of the synthesized netlist before flattening")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-support-rule", action="store_true",
                        help="match nets by signature alone, as run e1 did: the self-check's bad input")
    args = parser.parse_args()
    cells = json.load(open(args.cells))
    hier = json.load(open(args.hier))["modules"]
    kept = sorted(n for n, c in hier["molalla_pru"]["cells"].items()
                  if c["type"] in hier and not hier[c["type"]].get("attributes", {}).get("blackbox"))
    routed = Netlist(args.routed, cells)
    synth = Netlist(args.synthesized, cells, kept)
    print(f"routed netlist: {len(routed.cells)} cells, {len(routed.flops)} flip-flops")
    print(f"synthesized netlist: {len(synth.cells)} cells, {len(synth.flops)} flip-flops; kept units {', '.join(kept)}")

    rng = random.Random(args.seed)
    words = {}

    def word(key):
        if key not in words:
            value = 0
            for index, bias in enumerate(ROUNDS):
                bits = rng.getrandbits(ROUND)
                if bias == "1/8":
                    bits &= rng.getrandbits(ROUND) & rng.getrandbits(ROUND)
                elif bias == "7/8":
                    bits |= rng.getrandbits(ROUND) | rng.getrandbits(ROUND)
                elif bias == "1/32":
                    for _ in range(4):
                        bits &= rng.getrandbits(ROUND)
                elif bias == "31/32":
                    for _ in range(4):
                        bits |= rng.getrandbits(ROUND)
                value |= bits << (index * ROUND)
            words[key] = value
        return words[key]

    alias = {}  # synthesized flop key -> routed flop key

    def leaf_routed(kind, key):
        if kind == "port" and key.split("[")[0] in CONSTANT_ZERO_PORTS:
            return 0
        return word((kind, key))

    def leaf_synth(kind, key):
        if kind == "port" and key.split("[")[0] in CONSTANT_ZERO_PORTS:
            return 0
        if kind == "flop" and key in alias:
            key = alias[key]
        if kind == "flop" and key not in routed.flops and key not in alias:
            return word(("synth-only", key))
        return word((kind, key))

    def key_routed(kind, key):
        return (kind, key)

    def key_synth(kind, key):
        if kind == "flop" and key in alias:
            return (kind, alias[key])
        if kind == "flop" and key not in routed.flops:
            return ("synth-only", key)
        return (kind, key)

    while True:
        value_r = routed.simulate(leaf_routed, key_routed)
        value_s = synth.simulate(leaf_synth, key_synth)
        d_r = {k: routed.pin_value(value_r, n, "D") for k, n in routed.flops.items()}
        d_s = {k: synth.pin_value(value_s, n, "D") for k, n in synth.flops.items()}
        only_r = {k for k in routed.flops if k not in synth.flops and k not in alias.values()}
        only_s = [k for k in synth.flops if k not in routed.flops and k not in alias]
        by_signature = {}
        for k in only_r:
            by_signature.setdefault(d_r[k], []).append(k)
        added = 0
        for k in only_s:
            matches = by_signature.get(d_s[k], [])
            if len(matches) == 1 and balanced(d_s[k]):
                alias[k] = matches[0]
                added += 1
        print(f"pairing by D signature: {added} pairs added, {len(alias)} in all")
        if added == 0:
            break
    for k, v in sorted(alias.items()):
        print(f"  paired register: synthesized {k} with routed {v}")

    # targets
    new_flops = [k for k in synth.flops if k not in routed.flops and k not in alias]
    changed = []
    for k, n in synth.flops.items():
        other = alias.get(k, k)
        if other in routed.flops and d_s[k] != d_r[other]:
            changed.append((k, other))
    outputs = []
    for port, info in synth.ports.items():
        if info["direction"] != "output":
            continue
        for index, bit in enumerate(info["bits"]):
            rbit = routed.ports[port]["bits"][index]
            vs = value_s[bit] if not isinstance(bit, str) else (MASK if bit == "1" else 0)
            vr = value_r[rbit] if not isinstance(rbit, str) else (MASK if rbit == "1" else 0)
            if vs != vr:
                outputs.append(f"{port}[{index}]")
    unmatched_routed = sorted(k for k in routed.flops if k not in synth.flops and k not in alias.values())
    print(f"new registers: {len(new_flops)}; changed registers: {len(changed)}; changed outputs: {len(outputs)}; "
          f"routed registers without a counterpart: {len(unmatched_routed)}")
    for k in new_flops:
        print(f"  new register {synth.db_name(synth.flops[k])}")
    for k, other in changed:
        print(f"  changed register {routed.flops[other]}")
    for k in unmatched_routed:
        print(f"  routed register without counterpart {routed.flops[k]}")
    if outputs:
        raise SystemExit(f"output ports change: {outputs[:8]}; the patch handles registers only")

    # nets of the routed netlist by signature (driven by logic, a port, a register or a memory)
    by_value = {}
    for bit, word_r in value_r.items():
        name, pin, _ = routed.driver[bit]
        if name != "<port>" and routed.kind(name) in ("icg", "latch", "tie"):
            continue
        if bit not in routed.bit_name:
            continue
        if informative(word_r):
            by_value.setdefault(word_r, []).append(bit)

    new_cells = []
    made = {}       # synthesized bit -> net reference
    new_flop_nets = {}
    flop_records = []
    for k in new_flops:
        name = synth.flops[k]
        qn = synth.cells[name]["connections"]["QN"][0]
        new_flop_nets[qn] = {"new": f"eco_net_{synth.db_name(name)}_QN"}

    counter = [0]
    resubstituted = [0]
    signatures = [w for w in by_value if balanced(w)]

    # A net of the routed netlist stands for one of the synthesized netlist only where both read the
    # same leaves: a signal that the random patterns hold nearly constant (an OR of many valid bits, say)
    # can make a gate that reads it look like one that does not (run e1's STATUS bits).
    def same_support(word, support):
        if args.no_support_rule:
            return list(by_value.get(word, ()))
        return [b for b in by_value.get(word, ()) if routed.support[b] == support]

    def names(bits):
        return sorted(routed.bit_name[b] for b in bits)

    def cover(target, pool, combine, support):
        """two entries (word, bits) of pool whose OR (or AND) is target and whose supports make support"""
        pool = sorted(pool, key=lambda e: -bin(e[0]).count("1") if combine == "or" else bin(e[0]).count("1"))[:400]
        for i, (a, bits_a) in enumerate(pool):
            rest = target & ~a & MASK if combine == "or" else (~target & a) & MASK
            for b, bits_b in pool[i + 1:]:
                if (combine == "or" and (b & rest) == rest) or (combine == "and" and (rest & b) == 0):
                    for x in bits_a:
                        for y in bits_b:
                            if args.no_support_rule or routed.support[x] | routed.support[y] == support:
                                return [x], [y]
        return None

    def resubstitute(word_s, support):
        """a two-input gate over existing nets that gives word_s and reads the same leaves"""
        for target, inverted in ((word_s, False), (~word_s & MASK, True)):
            subsets = []
            supersets = []
            for w in signatures:
                subset = (w & ~target) == 0
                superset = (target & ~w) & MASK == 0
                if not subset and not superset:
                    continue
                bits = [b for b in by_value[w] if args.no_support_rule or routed.support[b] & ~support == 0]
                if not bits:
                    continue
                if subset:
                    subsets.append((w, bits))
                if superset:
                    supersets.append((w, bits))
            found = cover(target, subsets, "or", support)
            if found:
                return ("NOR2x1_ASAP7_75t_R" if inverted else "OR2x2_ASAP7_75t_R"), found
            found = cover(target, supersets, "and", support)
            if found:
                return ("NAND2x1_ASAP7_75t_R" if inverted else "AND2x2_ASAP7_75t_R"), found
        return None

    # nets of the synthesized netlist that depend on a new register: the routed netlist cannot hold them
    new_support = set()
    frontier = [b for b in new_flop_nets]
    while frontier:
        bit = frontier.pop()
        if bit in new_support:
            continue
        new_support.add(bit)
        for name, pin, index in synth.loads.get(bit, ()):
            if name == "<port>" or synth.kind(name) != "comb":
                continue
            cell = synth.cells[name]
            for p, bits in cell["connections"].items():
                if cell["port_directions"][p] == "output" and not isinstance(bits[0], str):
                    frontier.append(bits[0])
    structural = []
    for k, n in synth.flops.items():
        other = alias.get(k, k)
        if other in routed.flops and synth.cells[n]["connections"]["D"][0] in new_support \
                and (k, other) not in changed:
            structural.append((k, other))
    print(f"registers that read a new register: {len(structural)} beyond the {len(changed)} whose D differs")
    for k, other in structural:
        print(f"  reads a new register: {routed.flops[other]}")
    changed += structural

    def reference(bit, depth=0):
        if isinstance(bit, str):
            return {"constant": int(bit == "1")}
        if bit in made:
            return made[bit]
        if bit in new_flop_nets:
            return new_flop_nets[bit]
        word_s = value_s[bit]
        support_s = synth.support[bit]
        if informative(word_s) and bit not in new_support:
            if same_support(word_s, support_s):
                made[bit] = {"existing": names(same_support(word_s, support_s))}
                return made[bit]
            complement = ~word_s & MASK
            if same_support(complement, support_s):
                counter[0] += 1
                net = f"eco_net_{counter[0]}"
                cell = f"eco_cell_{counter[0]}"
                new_cells.append({"name": cell, "master": "INVx1_ASAP7_75t_R",
                                  "pins": {"A": {"existing": names(same_support(complement, support_s))},
                                           "Y": {"new": net}}})
                made[bit] = {"new": net}
                return made[bit]
        if balanced(word_s) and bit not in new_support:
            found = resubstitute(word_s, support_s)
            if found:
                master, inputs = found
                counter[0] += 1
                net = f"eco_net_{counter[0]}"
                new_cells.append({"name": f"eco_cell_{counter[0]}", "master": master,
                                  "pins": {"A": {"existing": names(inputs[0])},
                                           "B": {"existing": names(inputs[1])}, "Y": {"new": net}}})
                made[bit] = {"new": net}
                resubstituted[0] += 1
                return made[bit]
        name, pin, index = synth.driver[bit]
        if name == "<port>":
            made[bit] = {"existing": [f"{pin}[{index}]" if len(synth.ports[pin]["bits"]) > 1 else pin]}
            return made[bit]
        kind = synth.kind(name)
        if kind == "tie":
            return {"constant": int(cells[synth.cells[name]["type"]]["function"][pin] == "1")}
        if kind != "comb":
            raise SystemExit(f"the cone reaches {kind} {name}/{pin}, whose output the routed netlist lacks")
        counter[0] += 1
        net = f"eco_net_{counter[0]}"
        record = {"name": f"eco_cell_{counter[0]}", "master": synth.cells[name]["type"], "pins": {},
                  "source": synth.db_name(name)}
        made[bit] = {"new": net}
        cell = synth.cells[name]
        for p, bits in cell["connections"].items():
            if cell["port_directions"][p] == "input":
                record["pins"][p] = reference(bits[0], depth + 1)
            elif bits[0] == bit:
                record["pins"][p] = {"new": net}
        new_cells.append(record)
        return made[bit]

    rewires = []
    for k, other in changed:
        name = synth.flops[k]
        rewires.append({"inst": routed.flops[other], "pin": "D",
                        "net": reference(synth.cells[name]["connections"]["D"][0])})
    for k in new_flops:
        name = synth.flops[k]
        before = len(new_cells)
        reference(synth.cells[name]["connections"]["D"][0])
        print(f"  cone of {synth.db_name(name)}: {len(new_cells) - before} new gates")
    for k in new_flops:
        name = synth.flops[k]
        clock = synth.cells[name]["connections"]["CLK"][0]
        same_clock = sorted(routed.flops[alias.get(o, o)] for o, n in synth.flops.items()
                            if synth.cells[n]["connections"]["CLK"][0] == clock
                            and alias.get(o, o) in routed.flops)
        master = synth.cells[name]["type"]
        if not master.startswith("DFFHQNx1"):
            raise SystemExit(f"new register {name} is a {master}; the patch makes DFFHQNx1 into SDFHx1 only")
        flop_records.append({"name": synth.db_name(name), "master": master.replace("DFFHQNx1", "SDFHx1"),
                             "D": reference(synth.cells[name]["connections"]["D"][0]),
                             "QN": new_flop_nets[synth.cells[name]["connections"]["QN"][0]],
                             "clock_peers": same_clock})
    # Self-check: the patched logic of every target reads exactly the leaves that the synthesized D
    # reads. A target whose patched cone reads other leaves has taken an existing net in error.
    name_bit = {n: b for b, n in routed.bit_name.items()}
    driver_of = {}
    for record in new_cells:
        for pin, ref in record["pins"].items():
            if "new" in ref and pin in ("Y", "QN"):
                driver_of[ref["new"]] = record
    qn_leaf = {}
    for k in new_flops:
        qn = synth.cells[synth.flops[k]]["connections"]["QN"][0]
        qn_leaf[new_flop_nets[qn]["new"]] = synth.support[qn]
    cone_support = {}

    def ref_support(ref):
        if "constant" in ref:
            return 0
        if "existing" in ref:
            return routed.support[name_bit[ref["existing"][0]]]
        net = ref["new"]
        if net in qn_leaf:
            return qn_leaf[net]
        if net not in cone_support:
            cone_support[net] = 0
            record = driver_of[net]
            value = 0
            for pin, other in record["pins"].items():
                if pin not in ("Y", "QN"):
                    value |= ref_support(other)
            cone_support[net] = value
        return cone_support[net]

    mismatched = []
    for k, other in changed:
        d = synth.cells[synth.flops[k]]["connections"]["D"][0]
        if ref_support(reference(d)) != synth.support[d]:
            mismatched.append(routed.flops[other])
    for k in new_flops:
        d = synth.cells[synth.flops[k]]["connections"]["D"][0]
        if ref_support(reference(d)) != synth.support[d]:
            mismatched.append(synth.db_name(synth.flops[k]))
    if mismatched:
        raise SystemExit(f"the patched logic of {len(mismatched)} registers reads other leaves than the "
                         f"synthesis: {mismatched[:6]}")
    print(f"self-check: the patched logic of all {len(changed) + len(new_flops)} registers reads the same "
          f"leaves as the synthesis")

    # loads of every new net, for the placer
    masters = {}
    for record in new_cells:
        masters[record["master"]] = masters.get(record["master"], 0) + 1
    patch = {"cells": new_cells, "flops": flop_records, "rewires": rewires}
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=1)
    print(f"patch: {len(flop_records)} new registers, {len(new_cells)} new gates ({resubstituted[0]} two-input gates over existing nets), {len(rewires)} rewired D pins")
    print("  gates: " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())))
    existing = set()
    for record in new_cells + flop_records:
        for ref in list(record.get("pins", {}).values()) + [record.get("D")]:
            if ref and "existing" in ref:
                existing.add(ref["existing"][0])
    print(f"  existing nets read by the patch: {len(existing)}")


if __name__ == "__main__":
    sys.exit(main())
