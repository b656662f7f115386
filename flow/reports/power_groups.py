#!/usr/bin/env python3
"""Power of a level on the sign-off workload by group of instances, from the
sign-off run's power/instances.tsv, with the groups of the instance count."""

import argparse
import re
import sys

from instance_counts import classify, read_lef

GROUPS = ["register clock pins", "registers, data and leakage", "clock tree and gates", "combinational logic",
          "repair buffers and inverters", "hold buffers", "spare cells", "slices", "SRAM"]
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")


def group_of(name, cell, masters):
    kind, _ = classify(name, cell, masters)
    if kind == "macros":
        return "slices" if cell == "amo_slice" else "SRAM"
    if kind in ("hold buffers", "repair buffers and inverters", "clock tree", "spare cells"):
        return {"clock tree": "clock tree and gates"}.get(kind, kind)
    if kind in ("taps", "fill and decap"):
        return None
    if REGISTER.match(cell):
        return "registers"
    return "combinational logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--clock-pins", required=True,
                        help="internal power of each register's clock pin, a TSV of instance and watts")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    clock_pins = {}
    with open(arguments.clock_pins) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"unparsed line in {arguments.clock_pins}: {line!r}")
            clock_pins[fields[0]] = float(fields[1])

    totals = {group: 0.0 for group in GROUPS}
    leakage = 0.0
    whole = 0.0
    with open(arguments.instances) as stream:
        header = stream.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"unexpected header in {arguments.instances}: {header}")
        for line in stream:
            fields = line.split("\t")
            if len(fields) != 6:
                sys.exit(f"unparsed line in {arguments.instances}: {line!r}")
            name, cell = fields[0], fields[1]
            internal, switching, leak, total = (float(value) for value in fields[2:])
            whole += total
            group = group_of(name, cell, masters)
            if group is None:
                if total > 0:
                    sys.exit(f"{name} ({cell}) is fill or a tap and draws {total} W")
                continue
            leakage += leak
            if group == "registers":
                if name not in clock_pins:
                    sys.exit(f"no clock pin power for register {name}")
                clock = min(clock_pins[name], internal)
                totals["register clock pins"] += clock
                totals["registers, data and leakage"] += total - clock
            else:
                totals[group] += total

    print(f"{'Group':32s} {'mW':>8s} {'share':>7s}")
    for group in GROUPS:
        print(f"{group:32s} {totals[group] * 1e3:8.3f} {totals[group] / whole:7.1%}")
    print(f"{'all':32s} {whole * 1e3:8.3f}")
    print(f"{'of which leakage':32s} {leakage * 1e3:8.3f} {leakage / whole:7.1%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
