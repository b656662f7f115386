#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
METAL = re.compile(r"^M(\d+)$")

results = []


def check(name, passed, figure):
    results.append(("PASS" if passed else "FAIL", name, figure))


def read_lef(paths):
    """Macro and site sizes in um, and the metal layers of each via."""
    sizes = {}
    vias = {}
    for path in paths:
        macro = None
        via = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    macro = words[1]
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    vias[via] = set()
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
                elif words[0] == "LAYER" and via is not None and METAL.match(words[1]):
                    vias[via].add(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
    return sizes, vias


def def_sections(path):
    """Yield (section, statement) for every statement of a DEF, joined over its lines."""
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                    section = words[0]
                else:
                    yield None, words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


class Layout:
    def __init__(self, path, lef_vias, with_routing=True):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = []
        self.vias = dict(lef_vias)
        self.regular = []
        self.special = []
        for section, words in def_sections(path):
            if section is None:
                if words[0] == "UNITS":
                    self.dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    self.die = [int(words[i]) / self.dbu for i in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    self.rows.append(words)
            elif section == "VIAS":
                self.vias[words[1]] = {word for word in words if METAL.match(word)}
            elif section == "COMPONENTS":
                self.read_component(words)
            elif with_routing and section == "NETS":
                self.regular.append(words)
            elif with_routing and section == "SPECIALNETS":
                self.special.append(words)

    def read_component(self, words):
        name, master = words[1], words[2]
        x = y = None
        orientation = "N"
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                x, y = int(words[at + 2]) / self.dbu, int(words[at + 3]) / self.dbu
                orientation = words[at + 5]
        self.components.append((name, master, x, y, orientation))

    def core_area(self, site_sizes):
        xs, ys, xe, ye = [], [], [], []
        for row in self.rows:
            width, height = site_sizes[row[2]]
            x, y = int(row[3]) / self.dbu, int(row[4]) / self.dbu
            count = int(row[7]) if row[6] == "DO" else 1
            xs.append(x)
            ys.append(y)
            xe.append(x + count * width)
            ye.append(y + height)
        return (max(xe) - min(xs)) * (max(ye) - min(ys))

    def boxes(self, master, sizes):
        found = []
        width, height = sizes[master]
        for name, cell, x, y, orientation in self.components:
            if cell != master:
                continue
            if orientation in ("E", "W", "FE", "FW"):
                found.append((name, x, y, x + height, y + width))
            else:
                found.append((name, x, y, x + width, y + height))
        return sorted(found)

    def shapes(self, statements):
        """Yield (net, layers, x0, y0, x1, y1) for each wire segment and via, in um."""
        for words in statements:
            net = words[1]
            layer = None
            point = None
            at = 2
            while at < len(words):
                word = words[at]
                if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                    layer = words[at + 1]
                    point = None
                    at += 2
                    continue
                if word == "+" and words[at + 1] in ("SHAPE", "MASK", "STYLE"):
                    at += 3
                    continue
                if word == "+" or word == ";":
                    layer = None
                    at += 1
                    continue
                if layer is None:
                    at += 1
                    continue
                if word == "(":
                    close = words.index(")", at)
                    values = words[at + 1:close]
                    if len(values) >= 2:
                        x = point[0] if values[0] == "*" else int(values[0]) / self.dbu
                        y = point[1] if values[1] == "*" else int(values[1]) / self.dbu
                        if point is None:
                            yield net, {layer}, x, y, x, y
                        else:
                            yield net, {layer}, min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y)
                        point = (x, y)
                    at = close + 1
                    continue
                if word in ("RECT", "VIRTUAL"):
                    at = words.index(")", at) + 1
                    continue
                if word in self.vias and point is not None:
                    yield net, self.vias[word], point[0], point[1], point[0], point[1]
                at += 1


def level(layer):
    found = METAL.match(layer)
    return int(found.group(1)) if found else 0


def count_cells(netlist, module):
    """Cells of one module by threshold voltage, fill and taps left out."""
    counts = {"R": 0, "L": 0, "SL": 0}
    blocks = 0
    inside = False
    with open(netlist) as verilog:
        for line in verilog:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            found = re.match(r"\s*(\S+)_ASAP7_75t_(R|L|SL)\s", line)
            if found and not PHYSICAL_ONLY.match(found.group(1)):
                counts[found.group(2)] += 1
            elif re.match(r"\s*amo_slice\s", line):
                blocks += 1
    return counts, blocks


def slvt(arguments):
    top, copies = count_cells(arguments.top_netlist, "pincoya_amo")
    slice_counts, _ = count_cells(arguments.slice_netlist, "amo_slice")
    check("slice instances in the top netlist", copies == 8, f"{copies}")
    whole = {vt: top[vt] + copies * slice_counts[vt] for vt in top}
    for name, counts in (("top", top), ("slice", slice_counts), ("whole block", whole)):
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total if total else 100.0
        check(f"SLVT share, {name}", total > 0 and share <= arguments.slvt_limit,
              f"{share:.2f}% of {total} cells ({counts['SL']} SLVT), limit {arguments.slvt_limit:g}%")


def utilization(arguments, sizes):
    figures = {}
    for stage, path in (("floorplan", arguments.slice_floorplan_def), ("placed", arguments.slice_placed_def),
                        ("final", arguments.slice_final_def)):
        layout = Layout(path, {}, with_routing=False)
        area = 0.0
        for _, master, _, _, _ in layout.components:
            if master.startswith(("FILLER", "DECAP")):
                continue
            width, height = sizes[master]
            area += width * height
        figures[stage] = 100.0 * area / layout.core_area(sizes)
    low = arguments.utilization_target - arguments.utilization_tolerance
    high = arguments.utilization_target + arguments.utilization_tolerance
    check("slice utilization at the floorplan", low <= figures["floorplan"] <= high,
          f"{figures['floorplan']:.1f}% (target {arguments.utilization_target:g} +- {arguments.utilization_tolerance:g}), "
          f"placed {figures['placed']:.1f}%, final {figures['final']:.1f}%")


def channels(top, sizes, arguments):
    blocks = top.boxes("amo_slice", sizes) + top.boxes("fakeram_256x128", sizes)
    slices = [block for block in blocks if block[0] != "u_translation.u_segment_ram.u_ram"]
    check("slices and SRAM placed", len(slices) == 8 and len(blocks) == 9, f"{len(slices)} slices, {len(blocks) - len(slices)} SRAM")

    # Blocks that face each other across x form a channel. Slices facing
    # across y are the two rows around the spine, which is sized apart.
    for left in blocks:
        facing = [right for right in blocks if right is not left and right[1] >= left[3] - 1e-6
                  and min(left[4], right[4]) > max(left[2], right[2])]
        overlapping = [right for right in blocks if right is not left and right[0] > left[0]
                       and min(left[3], right[3]) > max(left[1], right[1])
                       and min(left[4], right[4]) > max(left[2], right[2])]
        for right in overlapping:
            check(f"channel {left[0]} to {right[0]}", False, "the blocks overlap")
        if not facing:
            continue
        nearest = min(facing, key=lambda right: right[1])
        width = nearest[1] - left[3]
        check(f"channel {left[0]} to {nearest[0]}", width <= arguments.channel_limit,
              f"{width:.3f} um, limit {arguments.channel_limit:g}")

    rows = sorted({round(block[2], 3) for block in slices})
    if len(rows) == 2:
        south_top = max(block[4] for block in slices if round(block[2], 3) == rows[0])
        north_bottom = min(block[2] for block in slices if round(block[2], 3) == rows[1])
        print(f"spine between the slice rows: {north_bottom - south_top:.3f} um")


def wires_above(layout, top_level, special):
    statements = layout.special if special else layout.regular
    offenders = {}
    for net, layers, *_ in layout.shapes(statements):
        highest = max(level(layer) for layer in layers)
        if highest > top_level:
            offenders.setdefault(net, f"M{highest}")
    return offenders


def over_slices(top, sizes, allowed, margin):
    # Wires that end on a slice pin reach a little way inside its outline, so
    # the outline is shrunk by a margin before wires are tested against it.
    inside = [(name, x0 + margin, y0 + margin, x1 - margin, y1 - margin)
              for name, x0, y0, x1, y1 in top.boxes("amo_slice", sizes)]
    offenders = {}
    for net, layers, x0, y0, x1, y1 in top.shapes(top.regular):
        if layers <= {allowed}:
            continue
        for name, bx0, by0, bx1, by1 in inside:
            if x0 <= bx1 and x1 >= bx0 and y0 <= by1 and y1 >= by0:
                offenders.setdefault(net, f"{' '.join(sorted(layers - {allowed}))} over {name}")
                break
    return offenders


def examples(offenders):
    names = sorted(offenders)[:3]
    return ", ".join(f"{name} {offenders[name]}" for name in names)


def layers(arguments, sizes, lef_vias):
    slice_layout = Layout(arguments.slice_final_def, lef_vias)
    offenders = wires_above(slice_layout, arguments.slice_top_layer, special=False)
    check(f"slice signal wires up to M{arguments.slice_top_layer}", not offenders and slice_layout.regular,
          f"{len(offenders)} of {len(slice_layout.regular)} nets above " + examples(offenders))
    offenders = wires_above(slice_layout, arguments.slice_top_layer, special=True)
    check(f"slice supply wires up to M{arguments.slice_top_layer}", not offenders and slice_layout.special,
          f"{len(offenders)} of {len(slice_layout.special)} nets above " + examples(offenders))

    top = Layout(arguments.top_def, lef_vias)
    channels(top, sizes, arguments)
    offenders = wires_above(top, arguments.top_layer, special=False)
    check(f"top signal wires up to M{arguments.top_layer}", not offenders and top.regular,
          f"{len(offenders)} of {len(top.regular)} nets above " + examples(offenders))
    offenders = over_slices(top, sizes, f"M{arguments.over_slice_layer}", arguments.pin_margin)
    check(f"top signal wires over the slices on M{arguments.over_slice_layer} only", not offenders and top.regular,
          f"{len(offenders)} nets on other layers " + examples(offenders))

    stripes = {}
    for words in top.special:
        net = words[1]
        for at, word in enumerate(words[:-4]):
            if word in ("ROUTED", "FIXED", "NEW") and words[at + 3:at + 6] == ["+", "SHAPE", "STRIPE"]:
                stripes.setdefault(net, set()).add(words[at + 1])
    for net in arguments.supplies:
        found = stripes.get(net, set())
        wanted = set(arguments.supply_layers)
        check(f"top {net} straps on {' and '.join(arguments.supply_layers)}", wanted <= found,
              "straps on " + (" ".join(sorted(found, key=level)) or "no layer"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-floorplan-def", required=True)
    parser.add_argument("--slice-placed-def", required=True)
    parser.add_argument("--slice-final-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, slice and SRAM LEFs")
    parser.add_argument("--slvt-limit", type=float, default=25.0)
    parser.add_argument("--utilization-target", type=float, default=58.0)
    parser.add_argument("--utilization-tolerance", type=float, default=2.0)
    parser.add_argument("--channel-limit", type=float, default=12.0)
    parser.add_argument("--slice-top-layer", type=int, default=6)
    parser.add_argument("--top-layer", type=int, default=7)
    parser.add_argument("--over-slice-layer", type=int, default=7)
    parser.add_argument("--pin-margin", type=float, default=0.5)
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VDD_SW", "VSS"])
    parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--results", help="file for the result lines")
    arguments = parser.parse_args()

    sizes, lef_vias = read_lef(arguments.lef)
    for step in (slvt, lambda a: utilization(a, sizes), lambda a: layers(a, sizes, lef_vias)):
        try:
            step(arguments)
        except (OSError, KeyError, ValueError, IndexError) as error:
            check("reading the layouts and netlists", False, f"{type(error).__name__}: {error}")

    lines = [f"{verdict}\t{name}\t{figure}" for verdict, name, figure in results]
    if arguments.results:
        with open(arguments.results, "w") as out:
            out.write("\n".join(lines) + "\n")
    for verdict, name, figure in results:
        print(f"{verdict:4}  {name:52}  {figure}")
    failed = sum(verdict == "FAIL" for verdict, _, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
