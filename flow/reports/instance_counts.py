#!/usr/bin/env python3
import argparse
import math
import re
import sys

# Instance classes, tried in order. Each rule names the class, a detail row,
# and patterns on the master and on the instance name (with backslashes
# removed); both must match. An instance that no rule takes stops the script.
RULES = [
    ("macros", "hardened blocks and SRAM", None, None),
    ("taps", "tap and row-end cells", r"^TAPCELL", None),
    ("fill and decap", "decap cells", r"^DECAP", None),
    ("fill and decap", "fill cells", r"^FILLER", None),
    ("spare cells", "tie cells of the spares", r"^TIE", r"^spare_\d+_tie"),
    ("spare cells", "spare gates", None, r"^spare_\d+_"),
    ("hold buffers", "hold repair", r"^(BUF|HB)", r"^hold\d+$"),
    ("clock tree", "tree buffers", r"^BUF", r"^clkbuf_"),
    ("clock tree", "clock gates", r"^ICG", None),
    ("repair buffers and inverters", "timing and slew repair", r"^(BUF|INV|CKINV|HB)", r"^(rebuffer|load_slew|max_length|split|wire)\d+$"),
    ("repair buffers and inverters", "port buffers of the repair", r"^(BUF|HB)", r"^(input|output)\d+$"),
    ("repair buffers and inverters", "port buffers of the flow script", r"^(BUF|HB)", r"^port_buffer_"),
    ("repair buffers and inverters", "scan enable tree", r"^(BUF|HB)", r"^scan_en_buffer_"),
    ("repair buffers and inverters", "port buffers of the ECO", r"^(BUF|HB)", r"^eco_port_buffer_"),
    ("hold buffers", "hold repair of the ECO", r"^(BUF|HB)", r"^eco_hold_"),
    ("hold buffers", "delay cells of the crosstalk stage", r"^HB", r"^crosstalk_hold_"),
    ("logic", "gates of the ECO", None, r"^eco_(bank|id)_"),
    ("logic", "gates remapped by the repair", None, r"^remap\d+$"),
    ("logic", "flip-flops", r"^(SDF|DFF|ASYNC_DFF)", None),
    ("logic", "isolation clamps", r"^AND2", r"^u_clamp\d\.g_bit\[\d+\]\.u_and$"),
    ("logic", "tie cells", r"^TIE", None),
    ("logic", "synthesized gates", None, r"^_\d+_$|^u_\w"),
]
CLASSES = ["logic", "repair buffers and inverters", "hold buffers", "clock tree", "spare cells", "taps", "fill and decap",
           "macros"]
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_lef(paths):
    """Class and size of every macro."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return masters


def read_def(path):
    """Components and pins of a DEF, with locations in um."""
    components = []
    pins = []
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
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            place = next((statement.index(word) for word in ("PLACED", "FIXED", "COVER") if word in statement), None)
            if section == "COMPONENTS":
                if place is None:
                    raise SystemExit(f"{path}: component {statement[1]} is not placed")
                x, y = int(statement[place + 2]) / dbu, int(statement[place + 3]) / dbu
                components.append((statement[1].replace("\\", ""), statement[2], x, y, statement[place + 5]))
            elif place is not None:
                x, y = int(statement[place + 2]) / dbu, int(statement[place + 3]) / dbu
                pins.append((statement[1], x, y))
            statement = []
    if dbu is None or not components:
        raise SystemExit(f"{path}: no units or no components")
    return components, pins


def classify(name, master, masters):
    if master not in masters:
        raise SystemExit(f"{name}: master {master} is in no LEF")
    cell = CELL_SUFFIX.sub("", master)
    for kind, detail, master_pattern, name_pattern in RULES:
        if kind == "macros":
            if masters[master]["class"] == "BLOCK":
                return kind, detail
            continue
        if master_pattern and not re.search(master_pattern, cell):
            continue
        if name_pattern and not re.search(name_pattern, name):
            continue
        return kind, detail
    raise SystemExit(f"{name} ({master}) matches no class")


def count(components, masters):
    classes = {}
    details = {}
    for name, master, *_ in components:
        kind, detail = classify(name, master, masters)
        classes[kind] = classes.get(kind, 0) + 1
        details[(kind, detail)] = details.get((kind, detail), 0) + 1
    return classes, details


def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def counts_table(slice_components, top_components, masters, block):
    slice_classes, slice_details = count(slice_components, masters)
    top_classes, top_details = count(top_components, masters)
    copies = sum(1 for _, master, *_ in top_components if master == block)
    if copies != 8:
        raise SystemExit(f"{copies} instances of {block} in the top, not 8")

    # The block total counts each slice's contents in place of its macro.
    whole = {kind: top_classes.get(kind, 0) + copies * slice_classes.get(kind, 0) for kind in CLASSES}
    whole["macros"] -= copies
    rows = []
    for kind in CLASSES:
        rows.append([kind, number(slice_classes.get(kind, 0)), number(top_classes.get(kind, 0)), number(whole[kind])])
    rows.append(["all", number(len(slice_components)), number(len(top_components)), number(sum(whole.values()))])
    summary = rst_table(["Class", "Slice", "Top", f"Block (top and {copies} slices)"], rows)

    rows = []
    for kind, detail, *_ in RULES:
        key = (kind, detail)
        if any(row[:2] == [kind, detail] for row in rows):
            continue
        slice_count, top_count = slice_details.get(key, 0), top_details.get(key, 0)
        rows.append([kind, detail, number(slice_count), number(top_count)])
    details = rst_table(["Class", "Instances", "Slice", "Top"], rows)
    return summary, details


def block_functional(slice_components, top_components, masters, block):
    """Logic, repair, hold and clock tree instances of the top and every slice copy."""
    slice_classes, _ = count(slice_components, masters)
    top_classes, _ = count(top_components, masters)
    copies = sum(1 for _, master, *_ in top_components if master == block)
    kinds = ("logic", "repair buffers and inverters", "hold buffers", "clock tree")
    return sum(top_classes.get(kind, 0) + copies * slice_classes.get(kind, 0) for kind in kinds)


def boxes(components, masters, block_names):
    found = []
    for name, master, x, y, orientation in components:
        if master not in block_names:
            continue
        width, height = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        found.append((name, master, x, y, x + width, y + height))
    return found


def top_region(x, y, slices, sram):
    west = min(box[2] for box in slices)
    east = max(box[4] for box in slices)
    south = min(box[3] for box in slices)
    north = max(box[5] for box in slices)
    south_row_top = max(box[5] for box in slices if box[3] == south)
    north_row_bottom = min(box[3] for box in slices if box[5] == north)
    for name, _, x0, y0, x1, y1 in slices + [sram]:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"over {name}"
    if x < west:
        return "west strip"
    if x > east:
        return "east column"
    if y < south or y > north:
        return "edge strips"
    if south_row_top <= y <= north_row_bottom:
        return "spine"
    return "channels"


def interface(pin):
    for group, pattern in (("request", r"^req_"), ("reply", r"^rsp_"), ("bank read data", r"^bk_rd_data"),
                           ("bank outputs", r"^bk_"), ("clock, reset and scan", r".")):
        if re.search(pattern, pin):
            return group


def centre(master, x, y, orientation, masters):
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def hold_table(slice_components, slice_pins, top_components, masters, block, sram, near):
    rows = []
    slices = [box for box in boxes(top_components, masters, {block})]
    memories = boxes(top_components, masters, {sram})
    if len(slices) != 8 or len(memories) != 1:
        raise SystemExit("the top does not hold 8 slices and one SRAM")
    places = {}
    for name, master, x, y, orientation in top_components:
        if classify(name, master, masters)[0] != "hold buffers":
            continue
        region = top_region(*centre(master, x, y, orientation, masters), slices, memories[0])
        places[region] = places.get(region, 0) + 1
    for region in ("west strip", "spine", "channels", "edge strips", "east column"):
        rows.append(["top", region, number(places.pop(region, 0))])
    for region, value in sorted(places.items()):
        rows.append(["top", region, number(value)])

    if not slice_pins:
        raise SystemExit("the slice DEF has no placed pin")
    places = {}
    for name, master, x, y, orientation in slice_components:
        if classify(name, master, masters)[0] != "hold buffers":
            continue
        cx, cy = centre(master, x, y, orientation, masters)
        pin, distance = min(((pin, math.hypot(cx - px, cy - py)) for pin, px, py in slice_pins), key=lambda item: item[1])
        place = f"within {near:g} um of a {interface(pin)} pin" if distance <= near else f"inside, nearest pin {interface(pin)}"
        places[place] = places.get(place, 0) + 1
    for place, value in sorted(places.items(), key=lambda item: -item[1]):
        rows.append(["slice", place, number(value)])
    return rst_table(["Level", "Place", "Hold buffers"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, slice and SRAM LEFs")
    parser.add_argument("--block", default="amo_slice")
    parser.add_argument("--sram", default="fakeram_256x128")
    parser.add_argument("--near", type=float, default=5.0, help="distance in um that counts as at a pin")
    parser.add_argument("--counts", help="file for the count tables")
    parser.add_argument("--hold", help="file for the hold-buffer table")
    parser.add_argument("--functional-max", type=int, help="fail above this many functional instances in the block")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    slice_components, slice_pins = read_def(arguments.slice_def)
    top_components, _ = read_def(arguments.top_def)
    summary, details = counts_table(slice_components, top_components, masters, arguments.block)
    places = hold_table(slice_components, slice_pins, top_components, masters, arguments.block, arguments.sram,
                        arguments.near)

    source = f".. generated by flow/reports/instance_counts.py from {arguments.slice_def} and {arguments.top_def}\n\n"
    counts = source + summary + "\n\n" + details + "\n"
    hold = source + places + "\n"
    print(counts)
    print(hold)
    if arguments.counts:
        with open(arguments.counts, "w") as out:
            out.write(counts)
    if arguments.hold:
        with open(arguments.hold, "w") as out:
            out.write(hold)
    if arguments.functional_max is not None:
        functional = block_functional(slice_components, top_components, masters, arguments.block)
        verdict = "PASS" if functional <= arguments.functional_max else "FAIL"
        print(f"{verdict} functional instances {functional:,} (at most {arguments.functional_max:,})")
        return 0 if verdict == "PASS" else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
