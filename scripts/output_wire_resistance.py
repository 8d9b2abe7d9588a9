#!/usr/bin/env python3
"""Resistance of each output port's wire, from its driver pin to the port, summed along the net's
resistor tree in a SPEF. The integration note (Checks of the views) bounds the difference between a
timing model's clock-to-output arc and the block's own timing by this resistance times the port load.
Prints the largest few; stops with an error if the SPEF holds no output port or no output net with a
resistor path from a driver to its port."""
import argparse
import collections
import math
import sys


def read_spef(path):
    names, ports, found = {}, {}, []
    section, net, conns, res = None, None, [], []

    def finish():
        if net is None:
            return
        port = names.get(net, net)
        if ports.get(port) != "O":
            return
        tree = collections.defaultdict(list)
        for a, b, r in res:
            tree[a].append((b, r))
            tree[b].append((a, r))
        for pin in [c for c, d in conns if d == "O" and ":" in c]:
            dist, stack = {pin: 0.0}, [pin]
            while stack:
                node = stack.pop()
                for other, r in tree[node]:
                    if other not in dist:
                        dist[other] = dist[node] + r
                        stack.append(other)
            if port in dist:
                found.append((dist[port], port, pin))

    with open(path) as spef:
        for line in spef:
            s = line.split()
            if not s:
                continue
            if s[0] == "*NAME_MAP":
                section = "map"
            elif s[0] == "*PORTS":
                section = "ports"
            elif s[0] == "*D_NET":
                finish()
                net, conns, res, section = s[1], [], [], None
            elif s[0] in ("*CONN", "*CAP", "*RES"):
                section = s[0]
            elif s[0] == "*END":
                finish()
                net, section = None, None
            elif section == "map" and len(s) == 2 and s[0].startswith("*"):
                names[s[0]] = s[1]
            elif section == "ports" and len(s) >= 2 and not s[0].startswith("*"):
                ports[s[0]] = s[1]
            elif section == "*CONN" and s[0] in ("*I", "*P") and len(s) >= 3:
                conns.append((s[1], s[2]))
            elif section == "*RES" and len(s) == 4:
                res.append((s[1], s[2], float(s[3])))
    named = []
    for ohm, port, pin in found:
        inst, _, term = pin.rpartition(":")
        named.append((ohm, port, f"{names.get(inst, inst)}:{term}"))
    return ports, named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--top", type=int, default=5)
    parser.add_argument("--tolerance-load-ff", type=float,
                        help="print only the model check's tolerance: the largest resistance times this load")
    args = parser.parse_args()
    ports, found = read_spef(args.spef)
    outputs = [p for p, d in ports.items() if d == "O"]
    if not outputs:
        sys.exit(f"no output port in {args.spef}")
    if not found:
        sys.exit(f"no output net with a resistor path from its driver to its port in {args.spef}")
    found.sort(reverse=True)
    if args.tolerance_load_ff is not None:
        # kohm times fF is ps, rounded up to the next 0.1 ps
        bound = found[0][0] / 1000 * args.tolerance_load_ff
        print(f"{math.ceil(bound * 10 - 1e-9) / 10:.1f}")
        return
    print(f"{len(found)} of {len(outputs)} output ports with a driver-to-port path")
    for ohm, port, pin in found[: args.top]:
        print(f"{port:16s} {ohm / 1000:6.3f} kohm from {pin}")


if __name__ == "__main__":
    main()
