#!/usr/bin/env python3
"""Writes a copy of a SPEF file in which every coupling capacitor is grounded
on each side, at that side's factor."""

import argparse
import sys

from spef import Spef, SpefError, plain


def read_edges(path):
    edges = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SpefError(f"{path}:{number}: expected 5 fields, found {len(fields)}")
            edges[plain(fields[0])] = [None if value == "-" else float(value) for value in fields[1:]]
    if not edges:
        raise SpefError(f"{path}: no net")
    return edges


def read_copies(path):
    with open(path) as listing:
        copies = [line.strip() for line in listing if line.strip()]
    if not copies:
        raise SpefError(f"{path}: no copy of the slice")
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--sharp-factor", type=float)
    parser.add_argument("--sharp-ratio", type=float)
    parser.add_argument("--edges", help="net edges of a session at nominal coupling")
    parser.add_argument("--copies", help="file of the slice's instance paths, one a line (not for the top)")
    args = parser.parse_args()

    spef = Spef(args.spef)
    sharp_rule = args.edges is not None
    if sharp_rule and (args.sharp_factor is None or args.sharp_ratio is None):
        parser.error("--edges needs --sharp-factor and --sharp-ratio")
    edges = read_edges(args.edges) if sharp_rule else {}
    prefixes = [copy + "/" for copy in read_copies(args.copies)] if args.copies else [""]

    # A net's slew is its slowest late transition over its pins. One SPEF serves
    # every copy of the slice, so a pair takes the sharp factor where any copy
    # meets the rule.
    def factor(victim, aggressor):
        if not sharp_rule:
            return args.factor
        for prefix in prefixes:
            own = edges.get(prefix + victim, [None] * 4)[1]
            other = edges.get(prefix + aggressor, [None] * 4)[1]
            if own and other and other < args.sharp_ratio * own:
                return args.sharp_factor
        return args.factor

    pairs = {}
    totals_off = []
    ground_total = 0.0
    coupling_total = 0.0
    sharp_total = 0.0
    sharp_nets = {}
    unknown = set()
    scale = spef.cap_scale

    with open(args.out, "w") as out:
        out.writelines(spef.head)
        for section in spef.sections():
            ground, couplings, _ = spef.split(section)
            victim = spef.name(section.token)
            if sharp_rule and not any(prefix + victim in edges for prefix in prefixes):
                unknown.add(victim)
            nodes = {}
            for node, value in ground:
                nodes[node] = nodes.get(node, 0.0) + value
            extracted = sum(nodes.values()) + sum(value for _, _, value, _ in couplings)
            if abs(extracted - section.total * scale) > max(1e-3 * extracted, 1e-6):
                totals_off.append(victim)
            ground_total += sum(nodes.values())
            for near, other, value, far in couplings:
                key = (near, far) if near < far else (far, near)
                pairs[key] = pairs.get(key, 0) + 1
                coupling_total += value
                side = factor(victim, spef.name(other))
                if sharp_rule and side == args.sharp_factor and side != args.factor:
                    sharp_total += value
                    sharp_nets[victim] = sharp_nets.get(victim, 0.0) + value
                nodes[near] = nodes.get(near, 0.0) + side * value
            out.write(f"*D_NET {section.token} {sum(nodes.values()) / scale:.6g}\n")
            out.write("*CONN\n")
            out.writelines(section.conn)
            out.write("*CAP\n")
            for index, (node, value) in enumerate(nodes.items(), 1):
                out.write(f"{index} {node} {value / scale:.6g}\n")
            if section.res:
                out.write("*RES\n")
                out.writelines(section.res)
            out.write("*END\n\n")

    unpaired = sum(count % 2 for count in pairs.values())
    print(f"{args.spef}: {len(spef.tokens)} nets, {len(pairs)} coupling capacitors, "
          f"{coupling_total / 2:.1f} fF of coupling beside {ground_total:.1f} fF to ground")
    problems = []
    if not pairs:
        problems.append("no coupling capacitor: the file cannot bound crosstalk")
    if unpaired:
        problems.append(f"{unpaired} coupling capacitors not listed in the sections of both their nets")
    if totals_off:
        problems.append(f"{len(totals_off)} nets whose total is not their ground and coupling capacitance, "
                        f"first {totals_off[0]}")
    if sharp_rule:
        print(f"grounded at {args.factor:g}, and at {args.sharp_factor:g} where the neighbour's slew is "
              f"under {args.sharp_ratio:g} of this net's: {sharp_total:.1f} fF of the "
              f"{coupling_total:.1f} fF on both sides, on {len(sharp_nets)} nets")
        for victim, value in sorted(sharp_nets.items(), key=lambda item: -item[1])[:10]:
            print(f"  {victim}  {value:.2f} fF at {args.sharp_factor:g}")
        if len(unknown) > len(spef.tokens) / 2:
            problems.append(f"{len(unknown)} of {len(spef.tokens)} nets have no edges in {args.edges}")
        elif unknown:
            print(f"{len(unknown)} nets without edges, grounded at {args.factor:g}")
    else:
        print(f"grounded at {args.factor:g}")
    for problem in problems:
        print(f"error: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SpefError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
