#!/usr/bin/env python3
"""Change of the registers' data power and the combinational power between two
sign-off runs of a level, traced to its cells."""

import argparse
import collections
import re
import sys

from instance_counts import read_lef
from power_groups import group_of

CELL = re.compile(r"^(?P<family>.+?)(?P<drive>xp\d+|x\d+(p\d+)?f?)_ASAP7_75t_(?P<vt>R|L|SL)$")
ACTIVITY = re.compile(r'^set "::so::activity\((?P<pin>.*)\)" \{(?P<rate>\S+) \S+\}')
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PATHS = {(True, False): "registers that drove a repair buffer and now drive their loads",
         (True, True): "registers that drive a repair buffer in both",
         (False, False): "registers that drive their loads in both",
         (False, True): "registers that drove their loads and now drive a repair buffer"}
PARTS = ["wire", "pins", "activity", "internal", "leakage"]


def output_pins(paths):
    outputs = collections.defaultdict(set)
    macro = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    return outputs


def read_netlist(path):
    with open(path) as stream:
        body = stream.read().split(");", 1)[1]
    cells = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = {pin: net.strip().lstrip("\\").strip() for pin, net in CONNECTION.findall(connections)}
    return cells


def read_activity(path):
    rates = {}
    with open(path) as stream:
        for line in stream:
            match = ACTIVITY.match(line)
            if match:
                rates[match["pin"].replace("\\", "")] = float(match["rate"])
    return rates


def read_wire_caps(path):
    """Total wire capacitance of each net in farads."""
    names = {}
    caps = {}
    scale = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
            elif line.startswith("*D_NET"):
                _, net, cap = line.split()
                caps[names.get(net, net)] = float(cap) * scale
            elif not caps and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
    return caps


def module_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def read_run(run, clock_pins_path, corner, voltage, masters, outputs):
    clock_pins = {}
    with open(clock_pins_path) as stream:
        for line in stream:
            name, watts = line.split()
            clock_pins[name] = float(watts)
    netlist = read_netlist(f"{run}/layout/final.v")
    rates = read_activity(f"{run}/activity/activity.tcl")
    wire_caps = read_wire_caps(f"{run}/parasitics/{corner}.spef")

    cells = {}
    with open(f"{run}/power/instances.tsv") as stream:
        if stream.readline().split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"unexpected header in {run}/power/instances.tsv")
        for line in stream:
            name, cell, internal, switching, leakage, _ = line.rstrip("\n").split("\t")
            group = group_of(name, cell, masters)
            if group is None:
                continue
            internal, switching, leakage = float(internal), float(switching), float(leakage)
            if group == "registers":
                internal -= min(clock_pins[name], internal)
            cells[name] = {"cell": cell, "group": group, "internal": internal, "switching": switching,
                           "leakage": leakage}

    # drivers and loads of each net
    driver = {}
    loads = collections.defaultdict(list)
    for name, pins in netlist.items():
        master = cells.get(name, {}).get("cell")
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = name
            else:
                loads[net].append(name)

    for name, cell in cells.items():
        if cell["group"] not in ("registers", "combinational logic"):
            continue
        pins = netlist.get(name)
        if pins is None:
            sys.exit(f"{name} is in the power table of {run} but not in its netlist")
        cell["rate"] = 0.0
        cell["wire"] = 0.0
        cell["buffered"] = False
        for pin in outputs[cell["cell"]] & pins.keys():
            rate = rates.get(f"{name}.{pin}", 0.0)
            cell["rate"] += rate
            cell["wire"] += 0.5 * voltage ** 2 * wire_caps.get(pins[pin], 0.0) * rate
            cell["buffered"] |= any(cells.get(load, {}).get("group") == "repair buffers and inverters"
                                    for load in loads[pins[pin]])
        if cell["group"] == "registers":
            cell["kind"] = "registers"
        elif cell["cell"].startswith(("INV", "CKINV")):
            cell["kind"] = "inverters"
            cell["behind_register"] = cells.get(driver.get(pins.get("A")), {}).get("group") == "registers"
        else:
            cell["kind"] = "gates"

    # Logic takes the module of the registers that it feeds, by majority of its
    # loads, or of its sources where it feeds only ports and macros. Logic whose
    # loads hold no majority, such as the crossbar's, is shared.
    labels = {}

    def label(name, links):
        cell = cells.get(name)
        if cell is None or cell["group"] not in ("registers", "combinational logic", "repair buffers and inverters",
                                                 "hold buffers"):
            return None
        if cell["group"] == "registers":
            return module_of(name)
        if (name, links) not in labels:
            labels[name, links] = None
            pins = netlist.get(name, {})
            nets = [net for pin, net in pins.items() if (pin in outputs[cell["cell"]]) == (links == "loads")]
            others = [load for net in nets for load in loads[net]] if links == "loads" else \
                [driver[net] for net in nets if net in driver]
            votes = collections.Counter(filter(None, (label(other, links) for other in others)))
            if votes:
                module, count = votes.most_common(1)[0]
                labels[name, links] = module if 2 * count > sum(votes.values()) else "(shared)"
        return labels[name, links]

    sys.setrecursionlimit(200000)
    for name, cell in cells.items():
        if cell["group"] == "registers":
            cell["module"] = module_of(name)
        elif cell["group"] == "combinational logic":
            own = module_of(name) if name.startswith("u_") else None
            cell["module"] = own or label(name, "loads") or label(name, "sources") or "(ports)"
    return {name: cell for name, cell in cells.items() if "kind" in cell}


def sums(cells):
    result = collections.Counter()
    for cell in cells:
        result["count"] += 1
        for key in ("internal", "switching", "leakage", "rate", "wire"):
            result[key] += cell[key]
    return result


def change(before, after):
    """Change of power in parts: the load on the outputs (wire and pins) at the
    new toggle rate, the toggle rate at the old load, internal and leakage."""
    ratio = after["rate"] / before["rate"] if before["rate"] else 0.0
    activity = before["switching"] * (ratio - 1) if before["rate"] else 0.0
    wire = after["wire"] - before["wire"] * ratio
    pins = after["switching"] - before["switching"] - activity - wire
    return {"wire": wire, "pins": pins, "activity": activity, "internal": after["internal"] - before["internal"],
            "leakage": after["leakage"] - before["leakage"]}


def total(cell):
    return cell["internal"] + cell["switching"] + cell["leakage"]


def row(label, count, parts):
    values = " ".join(f"{parts[part] * 1e3:+8.3f}" for part in PARTS)
    return f"{label:64s} {count:>6} {values} {sum(parts.values()) * 1e3:+8.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", nargs=2, required=True, metavar=("BEFORE", "AFTER"),
                        help="sign-off run folders of the level")
    parser.add_argument("--clock-pins", nargs=2, required=True, metavar=("BEFORE", "AFTER"),
                        help="internal power of each register's clock pin in each run")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--corner", default="TT", help="corner of the power runs' parasitics")
    parser.add_argument("--voltage", type=float, default=0.7, help="supply of that corner (V)")
    parser.add_argument("--changed", type=float, default=0.01,
                        help="relative change of a register's output toggle rate counted as a change of activity")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    outputs = output_pins(arguments.lef)
    before, after = (read_run(run, pins, arguments.corner, arguments.voltage, masters, outputs)
                     for run, pins in zip(arguments.runs, arguments.clock_pins))

    rows = []
    for group, kinds in (("registers, data and leakage", ["registers"]),
                         ("combinational logic", ["inverters", "gates"])):
        old = sum(total(cell) for cell in before.values() if cell["kind"] in kinds)
        new = sum(total(cell) for cell in after.values() if cell["kind"] in kinds)
        rows.append(f"{group:34s} {old * 1e3:8.3f} {new * 1e3:8.3f} {(new - old) * 1e3:+8.3f}")
    rise = sum(map(total, after.values())) - sum(map(total, before.values()))
    rows.append(f"{'both':34s} {'':8s} {'':8s} {rise * 1e3:+8.3f}")
    print("Groups (mW before, after, change)")
    print("\n".join(rows))

    # Registers are matched by name without the synthesis suffix. Logic is
    # numbered afresh by each synthesis, so it is compared by kind.
    stem = {side: {name.split("$")[0]: name for name, cell in cells.items() if cell["kind"] == "registers"}
            for side, cells in (("before", before), ("after", after))}
    common = stem["before"].keys() & stem["after"].keys()
    contributors = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    changed = collections.Counter()
    changed_internal = 0.0
    for key in common:
        old, new = before[stem["before"][key]], after[stem["after"][key]]
        path = PATHS[old["buffered"], new["buffered"]]
        contributors[path].update(change(old, new))
        counts[path] += 1
        if abs(new["rate"] - old["rate"]) > arguments.changed * max(old["rate"], 1.0):
            changed[module_of(key)] += 1
            changed_internal += new["internal"] - old["internal"]
    renamed = "registers renamed by the RTL change"
    contributors[renamed].update(change(sums(before[stem["before"][key]] for key in stem["before"].keys() - common),
                                       sums(after[stem["after"][key]] for key in stem["after"].keys() - common)))
    counts[renamed] = len(stem["after"].keys() - common)
    for kind in ("inverters", "gates"):
        contributors[kind].update(change(sums(cell for cell in before.values() if cell["kind"] == kind),
                                         sums(cell for cell in after.values() if cell["kind"] == kind)))
        counts[kind] = sum(1 for cell in after.values() if cell["kind"] == kind)

    print("\nContributors (cells after; mW change: output wires, output pins, toggle rate, internal, leakage, all)")
    grand = collections.Counter()
    for name in list(PATHS.values()) + [renamed, "inverters", "gates"]:
        print(row(name, counts[name], contributors[name]))
        grand.update(contributors[name])
    print(row("sum", "", grand))
    print(f"registers whose output toggle rate changed: {sum(changed.values())} of {len(common)} "
          f"({', '.join(f'{module} {count}' for module, count in changed.most_common())}), "
          f"internal {changed_internal * 1e3:+.3f} mW")
    inverters = [sum(1 for cell in cells.values() if cell.get("behind_register")) for cells in (before, after)]
    print(f"inverters right behind a flip-flop: {inverters[0]} before, {inverters[1]} after")

    def compare(title, key):
        old = collections.defaultdict(list)
        new = collections.defaultdict(list)
        for cells, side in ((before, old), (after, new)):
            for name, cell in cells.items():
                side[key(name, cell)].append(cell)
        lines = []
        for value in old.keys() | new.keys():
            first, second = sums(old[value]), sums(new[value])
            parts = change(first, second)
            lines.append((-abs(sum(parts.values())), f"{str(value):36s} {first['count']:6d} {second['count']:6d} "
                          f"{total(first) * 1e3:8.3f} {total(second) * 1e3:8.3f} "
                          + " ".join(f"{parts[part] * 1e3:+8.3f}" for part in PARTS)
                          + f" {sum(parts.values()) * 1e3:+8.3f} {first['rate'] / 1e9:8.1f} {second['rate'] / 1e9:8.1f}"))
        print(f"\n{title} (cells before, after; mW before, after; mW change: output wires, output pins, toggle rate, "
              "internal, leakage, all; output toggles before, after, 1e9/s)")
        print("\n".join(line for _, line in sorted(lines)))

    compare("By module", lambda name, cell: cell["module"])
    compare("By kind and load", lambda name, cell: (cell["kind"], "drives a repair buffer" if cell["buffered"]
                                                   else "drives its loads"))
    compare("By cell family", lambda name, cell: CELL.match(cell["cell"])["family"])
    compare("By drive", lambda name, cell: CELL.match(cell["cell"])["drive"])
    compare("By threshold voltage", lambda name, cell: CELL.match(cell["cell"])["vt"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
