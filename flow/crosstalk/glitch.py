#!/usr/bin/env python3
"""Coupling bump on the clock, reset, scan-enable and clock-gate-enable nets.

Each coupling capacitor is taken with its neighbour switching over its
sharpest edge while this net's driver holds it:

    bump / VDD = sum(Cc * (1 - exp(-x)) / x) / Ctotal,   x = t_neighbour / (R * Ctotal)

R is the driver's drive resistance plus all the net's wire resistance, so a
weak driver or a long wire holds the net less well. Without a known driver
(a port) the factor is 1, which is charge sharing, Cc / Ctotal.
"""

import argparse
import math
import os
import sys

from spef import Spef, SpefError, plain


def read_rows(path, width):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                raise SpefError(f"{path}:{number}: expected {width} fields, found {len(fields)}")
            rows.append(fields)
    if not rows:
        raise SpefError(f"{path}: empty")
    return rows


def holding(x):
    return 1.0 if x < 1e-9 else (1.0 - math.exp(-x)) / x


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--copies", required=True)
    parser.add_argument("--victims", nargs="+", required=True)
    parser.add_argument("--edges", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.copies) as listing:
        copies = {line.strip() for line in listing if line.strip()}
    if not copies:
        raise SpefError(f"{args.copies}: no copy of the slice")

    # sharpest early edge over every mode, none for a constant net
    sharpest = {}
    for path in args.edges:
        for name, _, _, early, _ in read_rows(path, 5):
            name = plain(name)
            edge = math.inf if early == "-" else float(early)
            sharpest[name] = min(sharpest.get(name, math.inf), edge)

    victims = {}
    for path in args.victims:
        for key, classes, pieces, driver, cell, resistance, load, loads in read_rows(path, 8):
            entry = victims.setdefault(key, {"classes": set(), "pieces": pieces.split(","), "driver": driver,
                                             "cell": cell, "resistance": resistance, "load": float(load)})
            entry["classes"].update(classes.split(","))

    def level(piece):
        head, _, rest = piece.partition("/")
        return ("slice", head + "/", plain(rest)) if rest and head in copies else ("top", "", plain(piece))

    wanted = {"top": set(), "slice": set()}
    for entry in victims.values():
        for piece in entry["pieces"]:
            kind, _, local = level(piece)
            wanted[kind].add(local)

    # the victims' sections of each level
    sections = {}
    for kind, path in (("top", args.top_spef), ("slice", args.slice_spef)):
        spef = Spef(path)
        found = {}
        coupling_lines = 0
        for section in spef.sections():
            coupling_lines += sum(len(fields) == 4 for fields in section.caps)
            name = spef.name(section.token)
            if name in wanted[kind]:
                ground, couplings, resistance = spef.split(section)
                found[name] = (sum(value for _, value in ground),
                               [(spef.name(other), value) for _, other, value, _ in couplings], resistance)
        if not coupling_lines:
            raise SpefError(f"{path}: no coupling capacitor, so crosstalk cannot be bounded")
        missing = wanted[kind] - set(found)
        if missing:
            raise SpefError(f"{path}: {len(missing)} nets of the screen have no section, first {sorted(missing)[0]}")
        sections[kind] = found

    results = []
    unknown = set()
    seen = set()
    for key, entry in victims.items():
        ground = coupling = wire = 0.0
        neighbours = {}
        for piece in entry["pieces"]:
            kind, prefix, local = level(piece)
            piece_ground, couplings, resistance = sections[kind][local]
            ground += piece_ground
            wire += resistance
            for other, value in couplings:
                coupling += value
                neighbours[prefix + other] = neighbours.get(prefix + other, 0.0) + value
        total = ground + coupling + entry["load"]
        if total <= 0:
            raise SpefError(f"net {key} has no capacitance")
        driver = None if entry["resistance"] == "-" else float(entry["resistance"])
        tau = None if driver is None else (driver + wire) * total
        bump = 0.0
        worst = ("-", 0.0, None)
        for other, value in neighbours.items():
            seen.add(other)
            edge = sharpest.get(plain(other))
            if edge is None:
                unknown.add(other)
            if edge == math.inf:
                continue
            share = value if tau is None or edge is None else value * holding(edge / tau)
            bump += share
            if share > worst[1]:
                worst = (other, share, edge)
        results.append({
            "net": key, "classes": ",".join(sorted(entry["classes"])), "pin": entry["driver"], "cell": entry["cell"],
            "driver": "-" if driver is None else f"{driver:.3f}", "wire": f"{wire:.3f}",
            "total": total, "coupling": coupling, "ratio": 100 * coupling / total, "bump": 100 * bump / total,
            "aggressor": worst[0], "edge": "-" if worst[2] is None else f"{worst[2]:.1f}",
            "copy": level(entry["pieces"][0])[1] if all(level(piece)[0] == "slice" for piece in entry["pieces"]) else "",
        })

    if len(unknown) > len(seen) / 2:
        raise SpefError(f"{len(unknown)} of {len(seen)} neighbours have no edges: the edges are not of this layout")

    # copies of one slice net collapse to the worst
    every_copy = os.path.commonprefix(sorted(copies)) + "*/"
    merged = {}
    for result in results:
        name = result["net"]
        if result["copy"]:
            name = every_copy + name[len(result["copy"]):]
            result = dict(result, net=name, pin=every_copy + result["pin"][len(result["copy"]):])
        if name not in merged or result["bump"] > merged[name]["bump"]:
            merged[name] = result
    rows = sorted(merged.values(), key=lambda row: -row["bump"])

    with open(args.out, "w") as out:
        out.write("bump\tratio\tnet\tclasses\tdriver\tdriver cell\tdrive kOhm\twire kOhm\ttotal fF\tcoupling fF\t"
                  "worst neighbour\tits edge ps\n")
        for row in rows:
            out.write(f"{row['bump']:.2f}\t{row['ratio']:.2f}\t{row['net']}\t{row['classes']}\t{row['pin']}\t{row['cell']}\t"
                      f"{row['driver']}\t{row['wire']}\t{row['total']:.3f}\t{row['coupling']:.3f}\t"
                      f"{row['aggressor']}\t{row['edge']}\n")
    print(f"{len(rows)} nets screened ({len(results)} counting every copy); "
          f"{len(unknown)} neighbours without edges, taken as a step")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SpefError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
