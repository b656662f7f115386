#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+?)(?:_(\d+))?$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# content of every cluster, as the flow script adds it
CONTENT = {"inv": 2, "buf": 2, "nand2": 2, "nor2": 2, "and2": 1, "or2": 1, "xor2": 1, "aoi21": 1, "tielo": 1}
TIE_CELL = re.compile(r"^TIE(LO|HI)")
TIE_OUTPUT = {"LO": "L", "HI": "H"}


def read_lef(paths):
    """Class, size and pin directions of every macro."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None, "outputs": set(), "inputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    kind = "outputs" if words[1] == "OUTPUT" else "inputs" if words[1] == "INPUT" else None
                    if kind:
                        masters[name][kind].add(pin)
                elif words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                    masters[name]["inputs"].discard(pin)
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
    return masters


def read_def(path):
    """Components with their places in um, and the pins of every net that a spare is on."""
    components = {}
    nets = {}
    dbu = None
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                place = next((statement.index(word) for word in ("PLACED", "FIXED") if word in statement), None)
                name = statement[1].replace("\\", "")
                if place is None:
                    raise SystemExit(f"{path}: component {name} is not placed")
                components[name] = {
                    "master": statement[2],
                    "x": int(statement[place + 2]) / dbu,
                    "y": int(statement[place + 3]) / dbu,
                    "orientation": statement[place + 5],
                }
            else:
                end = statement.index("+") if "+" in statement else len(statement) - 1
                pins = []
                for index in range(2, end - 3):
                    if statement[index] == "(" and statement[index + 3] == ")":
                        pins.append((statement[index + 1].replace("\\", ""), statement[index + 2]))
                if any(instance.startswith("spare_") for instance, _ in pins):
                    nets[statement[1]] = pins
            statement = []
    if dbu is None or not components:
        raise SystemExit(f"{path}: no units or no components")
    return components, nets


def centre(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def spares_of(components, nets, masters):
    """Every spare with its cluster, kind, centre and state (free, used or loose)."""
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    tie_nets = {}
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        tie = TIE_CELL.match(component["master"])
        if match and tie:
            net = pin_net.get((name, TIE_OUTPUT[tie.group(1)]))
            if net:
                tie_nets[net] = match.group(1)

    spares = []
    for name, component in sorted(components.items()):
        match = SPARE_NAME.match(name)
        if not match:
            continue
        if component["master"] not in masters:
            raise SystemExit(f"{name}: master {component['master']} is in no LEF")
        master = masters[component["master"]]
        cluster, kind = match.group(1), match.group(2)
        if kind.startswith("tie"):
            state = "tie"
        elif any((name, pin) in pin_net for pin in master["outputs"]):
            state = "used"
        elif all(tie_nets.get(pin_net.get((name, pin))) == cluster for pin in master["inputs"]):
            state = "free"
        else:
            state = "loose"
        x, y = centre(component, masters)
        spares.append({"instance": name, "cluster": cluster, "kind": kind, "master": component["master"],
                       "x_um": round(x, 3), "y_um": round(y, 3), "state": state})
    return spares


def clusters_of(spares):
    found = {}
    for spare in spares:
        found.setdefault(spare["cluster"], []).append(spare)
    rows = []
    for cluster, members in sorted(found.items()):
        rows.append({
            "cluster": cluster,
            "x_um": round(sum(spare["x_um"] for spare in members) / len(members), 3),
            "y_um": round(sum(spare["y_um"] for spare in members) / len(members), 3),
            "cells": len(members),
            "free": sum(spare["state"] == "free" for spare in members),
            "kinds": {kind: sum(spare["kind"] == kind for spare in members) for kind in CONTENT},
        })
    return rows


def load(path, masters):
    components, nets = read_def(path)
    for name, component in components.items():
        if component["master"] not in masters:
            raise SystemExit(f"{path}: master {component['master']} of {name} is in no LEF")
    return components, spares_of(components, nets, masters)


def write_list(arguments):
    masters = read_lef(arguments.lef)
    _, spares = load(arguments.def_file, masters)
    if arguments.clusters:
        rows = [{key: value for key, value in row.items() if key != "kinds"} for row in clusters_of(spares)]
        fields = ["cluster", "x_um", "y_um", "cells", "free"]
    else:
        rows = spares
        fields = ["instance", "cluster", "kind", "master", "x_um", "y_um", "state"]
    if not rows:
        raise SystemExit(f"{arguments.def_file}: no spare cells")
    with open(arguments.out, "w", newline="") if arguments.out else sys.stdout as out:
        writer = csv.DictWriter(out, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    return 0


def check_level(title, spares, failures):
    """Content and ties of every cluster of one level."""
    clusters = clusters_of(spares)
    for cluster in clusters:
        missing = [f"{kind} {cluster['kinds'][kind]} of {count}" for kind, count in CONTENT.items()
                   if cluster["kinds"][kind] < count]
        if missing:
            failures.append(f"{title}: cluster {cluster['cluster']} lacks spares ({', '.join(missing)})")
    for spare in spares:
        if spare["state"] == "loose":
            failures.append(f"{title}: {spare['instance']} has an input that is not tied within its cluster")
    used = sum(spare["state"] == "used" for spare in spares)
    print(f"{title}: {len(clusters)} clusters, {len(spares)} spare cells, {used} in use")
    return clusters


def check(arguments):
    masters = read_lef(arguments.lef)
    failures = []

    slice_components, slice_spares = load(arguments.slice_def, masters)
    slice_clusters = check_level("slice", slice_spares, failures)
    if len(slice_clusters) < arguments.slice_clusters:
        count = len(slice_clusters)
        failures.append(f"slice: {count} cluster{'' if count == 1 else 's'}, at least {arguments.slice_clusters} wanted")

    top_components, top_spares = load(arguments.top_def, masters)
    top_clusters = check_level("top", top_spares, failures)
    centres = [(cluster["x_um"], cluster["y_um"], cluster["cluster"]) for cluster in top_clusters]
    worst = (0.0, None, None)
    beyond = 0
    cells = 0
    for name, component in top_components.items():
        master = component["master"]
        if masters[master]["class"] == "BLOCK" or PHYSICAL.match(master) or SPARE_NAME.match(name):
            continue
        cells += 1
        x, y = centre(component, masters)
        distance, cluster = min(((math.hypot(x - cx, y - cy), tag) for cx, cy, tag in centres),
                                default=(math.inf, None))
        if distance > arguments.reach:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, name, cluster)
    if cells == 0:
        failures.append("top: no standard cell of the top's logic")
    elif not centres:
        failures.append(f"top: no spare cluster for {cells} cells of the top's logic")
    else:
        print(f"top: {cells} cells of the top's logic, the farthest {worst[1]} at {worst[0]:.1f} um from cluster "
              f"{worst[2]} (at most {arguments.reach:g})")
        if beyond:
            failures.append(f"top: {beyond} of {cells} cells lie over {arguments.reach:g} um from a cluster, "
                            f"the farthest {worst[1]} at {worst[0]:.1f} um")

    for failure in failures:
        print(f"FAIL {failure}")
    print("spares: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="every spare of a DEF, or every cluster, as CSV")
    listing.add_argument("def_file", metavar="DEF")
    listing.add_argument("--lef", nargs="+", required=True)
    listing.add_argument("--clusters", action="store_true", help="one row a cluster")
    listing.add_argument("--out", help="CSV file, standard output if left out")
    checking = commands.add_parser("check", help="reach of the top's clusters and the slice's clusters")
    checking.add_argument("--top-def", required=True)
    checking.add_argument("--slice-def", required=True)
    checking.add_argument("--lef", nargs="+", required=True, help="technology, cell, slice and SRAM LEFs")
    checking.add_argument("--reach", type=float, default=40.0, help="um from a top cell to a cluster's centre")
    checking.add_argument("--slice-clusters", type=int, default=2, help="least clusters in the slice")
    arguments = parser.parse_args()
    return write_list(arguments) if arguments.command == "list" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
