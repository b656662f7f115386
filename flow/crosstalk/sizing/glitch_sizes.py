#!/usr/bin/env python3
"""Driver sizes for the glitch screen's nets over a limit.

Each net over --over gets its driver made larger by 1, 2, 3, 4 and 6 sizes of
its own kind and threshold voltage (a hold buffer becomes a buffer), with the
drive resistance of the new cell in the screen's victims, and the screen
(glitch.py) is run again on the same extraction and edges. The table gives
each net's bump at every step and the smallest size that brings it under
--target where the cell's row has room (room.txt, widths.txt). Pin loads and
neighbours' edges are those of the start, so the table is an estimate: the
screen on the changed layout decides.
"""

import argparse
import os
import re
import subprocess
import sys

KINDS = {
    "INV": "x1 x2 x3 x4 x5 x6 x8 x11 x13".split(),
    "BUF": "x2 x3 x4 x5 x6f x8 x10 x12f x16f".split(),
    "AND2": "x2 x4 x6".split(),
    "AND3": "x1 x2 x4".split(),
    "AO221": "x1 x2".split(),
}
STEPS = [1, 2, 3, 4, 6]


def larger(cell, steps):
    match = re.match(r"^(HB1xp67|INV|BUF|AND2|AND3|AO221)(x[0-9a-z]+)?_ASAP7_75t_([A-Z]+)$", cell)
    if not match:
        return cell
    kind, size, vt = match.groups()
    if kind == "HB1xp67":
        kind, size, steps = "BUF", "x2", steps - 1
    sizes = KINDS[kind]
    index = min(sizes.index(size) + steps, len(sizes) - 1)
    return f"{kind}{sizes[index]}_ASAP7_75t_{vt}"


def read_pairs(path, width):
    rows = []
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) != width:
                raise ValueError(f"{path}: malformed line {line!r}")
            rows.append(fields)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder of make crosstalk")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--drive", required=True)
    parser.add_argument("--room", required=True)
    parser.add_argument("--over", type=float, default=25.0)
    parser.add_argument("--target", type=float, default=24.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    drive = {cell: float(value) for cell, value in read_pairs(args.drive, 2)}
    room = {name: (master, int(free)) for name, master, free in read_pairs(os.path.join(args.room, "room.txt"), 3)}
    width = {master: int(value) for master, value in read_pairs(os.path.join(args.room, "widths.txt"), 2)}
    modes = args.modes.split()
    screen = os.path.join(args.build, "glitch", "nets.tsv")
    with open(screen) as table:
        header = table.readline().rstrip("\n").split("\t")
        start = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table if line.strip()]
    over = {row["driver"]: row for row in start if float(row["bump"]) > args.over}
    if not over:
        print(f"no net over {args.over}% in {screen}")
        return 0

    os.makedirs(args.out, exist_ok=True)
    bumps = {}
    for steps in STEPS:
        folder = os.path.join(args.out, f"larger_{steps}")
        os.makedirs(folder, exist_ok=True)
        victims = []
        for mode in modes:
            path = os.path.join(folder, f"{mode}_victims.tsv")
            with open(os.path.join(args.build, f"{mode}-fast-nominal", "victims.tsv")) as source, open(path, "w") as out:
                for line in source:
                    fields = line.rstrip("\n").split("\t")
                    if fields[3] in over:
                        fields[4] = larger(fields[4], steps)
                        fields[5] = f"{drive[fields[4]]:.4f}"
                    out.write("\t".join(fields) + "\n")
            victims.append(path)
        command = [sys.executable, os.path.join(os.path.dirname(__file__), "..", "glitch.py"),
                   "--top-spef", args.top_spef, "--slice-spef", args.slice_spef,
                   "--copies", os.path.join(args.build, f"{modes[0]}-fast-nominal", "copies.txt"),
                   "--victims", *victims,
                   "--edges", *[os.path.join(args.build, f"{mode}-fast-nominal", "edges.tsv") for mode in modes],
                   "--out", os.path.join(folder, "nets.tsv")]
        subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
        with open(os.path.join(folder, "nets.tsv")) as table:
            table.readline()
            for line in table:
                fields = line.rstrip("\n").split("\t")
                bumps.setdefault(fields[4], {})[steps] = float(fields[0])

    with open(os.path.join(args.out, "sizes.tsv"), "w") as out:
        out.write("net\tdriver\tcell\tbump\t" + "\t".join(f"+{steps}" for steps in STEPS) + "\tchosen\n")
        for pin, row in sorted(over.items(), key=lambda item: -float(item[1]["bump"])):
            instance = pin.rsplit("/", 1)[0]
            chosen = "-"
            for steps in STEPS[:4]:
                cell = larger(row["driver cell"], steps)
                if cell == row["driver cell"] or bumps[pin][steps] > args.target:
                    continue
                if instance in room and width[cell] - width[room[instance][0]] <= room[instance][1]:
                    chosen = cell
                break
            out.write("\t".join([row["net"], pin, row["driver cell"], row["bump"]]
                                + [f"{bumps[pin][steps]:.1f}" for steps in STEPS] + [chosen]) + "\n")
    print(f"{len(over)} nets over {args.over}%: {os.path.join(args.out, 'sizes.tsv')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
