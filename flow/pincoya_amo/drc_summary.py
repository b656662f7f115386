# usage: drc_summary.py (REPORT.lyrdb | --tiles TILES.txt) [--known MARKERS.txt]
#                       [--wide FOLDER] [--cells FOLDER] [--needs FOLDER]
#
# Markers by rule, from one report of the deck or from the reports of the
# tiles that drc_tiles.py lists. A marker of a tile counts only where its
# centre lies in the tile's own span, so that none counts twice. With --known,
# every rule with markers must also have them in the given list (one marker a
# line, rule first, as the sign-off's windowed run writes it for the same GDS),
# but for two kinds of marker that a tile cannot judge alone:
#
# - The latch-up rule reaches 30 um, further than a tile's margin, so a tile
#   whose clip holds no substrate contact reports its devices although the
#   uncut layout has contacts just outside. A tile's report in the --wide
#   folder, cut again with a wider margin, stands in for its first report.
#   Adding layout only adds contacts, so a device that the wider clip clears is
#   clear in the whole die; a marker that stays counts as before.
# - A marker that the deck reports inside a standard cell of the kit, at the
#   very place where it reports one on that cell drawn alone (its report in the
#   --cells folder), is the kit cell's own, and any block that places the cell
#   breaks it too. It is counted apart and does not fail the run.
#
# --needs writes into a folder the tiles with latch-up markers (wide.txt) and
# the kit cells that hold markers of rules beyond the known ones (cells.txt),
# for those second runs, and judges nothing.

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("report", nargs="?")
parser.add_argument("--tiles")
parser.add_argument("--known")
parser.add_argument("--wide")
parser.add_argument("--cells")
parser.add_argument("--needs")
arguments = parser.parse_args()
if bool(arguments.report) == bool(arguments.tiles):
    sys.exit("drc: give one report or --tiles")


def read(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"drc: cannot read {path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        sys.exit(f"drc: {path} is no complete report database")

    # The deck names one rule with blanks only, so a rule goes by the first
    # word of its description where its name is blank.
    rules = {}
    for category in root.find("categories"):
        name = category.findtext("name")
        rules[name] = name.strip() or (category.findtext("description") or "").split(" ")[0]

    # A hierarchical run reports a marker in the cell that holds it, once for
    # all of that cell's placements, so it is placed through each of them.
    top = root.findtext("top-cell")
    parents = {}
    for cell in root.find("cells") if root.find("cells") is not None else []:
        key = cell.findtext("name") + (f":{cell.findtext('variant')}" if cell.findtext("variant") else "")
        references = cell.find("references")
        parents[key] = [(reference.findtext("parent"), db.DCplxTrans.from_s(reference.findtext("trans")))
                        for reference in (references if references is not None else [])]

    def placements(key, depth=0):
        if key == top:
            return [db.DCplxTrans()]
        if key not in parents or not parents[key] or depth > 20:
            sys.exit(f"drc: {path}: cell {key} does not reach the top cell {top}")
        return [outer * inner for parent, inner in parents[key] for outer in placements(parent, depth + 1)]

    for item in root.find("items"):
        category = (item.findtext("category") or "")[1:-1]
        if category not in rules or not rules[category]:
            sys.exit(f"drc: {path}: marker of unknown rule {category!r}")
        value = item.findtext("values/value") or ""
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.split(":", 1)[-1])]
        if len(numbers) < 2 or len(numbers) % 2:
            sys.exit(f"drc: {path}: marker of {rules[category]} without a shape: {value!r}")
        xs, ys = numbers[0::2], numbers[1::2]
        centre = db.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        for placement in placements(item.findtext("cell")):
            point = placement * centre
            yield rules[category], point.x, point.y, value, item.findtext("cell")


LATCH_UP = "ACTIVE.LUP.1"
KIT_CELL = re.compile(r"^(\w+_ASAP7_75t_(?:R|L|SL))(?::\w+)?$")

markers = collections.Counter()
places = {}
in_kit_cells = collections.Counter()
latch_up_tiles = set()
kit_cells = set()
lone_markers = {}
tiles_read = margins = widened = 0
if arguments.report:
    sources = [(arguments.report, None, None)]
else:
    folder = os.path.dirname(arguments.tiles)
    sources = []
    with open(arguments.tiles) as handle:
        for line in handle:
            name, left, bottom, right, top = line.split()
            path = os.path.join(folder, f"{name}.lyrdb")
            if arguments.wide and os.path.exists(os.path.join(arguments.wide, f"{name}.lyrdb")):
                path = os.path.join(arguments.wide, f"{name}.lyrdb")
                widened += 1
            sources.append((path, tuple(map(float, (left, bottom, right, top))), name))
    if not sources:
        sys.exit(f"drc: no tiles in {arguments.tiles}")

known = None
if arguments.known:
    with open(arguments.known) as handle:
        known = {line.split()[0] for line in handle if line.strip()}
    if not known:
        sys.exit(f"drc: {arguments.known} lists no marker")


def lone(cell):
    """The markers that the deck reports on a kit cell drawn alone, by rule and shape."""
    if cell not in lone_markers:
        path = os.path.join(arguments.cells, f"{cell}.lyrdb")
        if not os.path.exists(path):
            sys.exit(f"drc: no report of {cell} alone in {arguments.cells}")
        lone_markers[cell] = {(rule, value) for rule, _, _, value, _ in read(path)}
    return lone_markers[cell]


for path, span, name in sources:
    kept = dropped = 0
    for rule, x, y, value, cell in read(path):
        if span and not (span[0] <= x < span[2] and span[1] <= y < span[3]):
            dropped += 1
            continue
        kept += 1
        kit = KIT_CELL.match(cell or "")
        if rule == LATCH_UP and name:
            latch_up_tiles.add(name)
        if known is not None and rule not in known and kit:
            kit_cells.add(kit.group(1))
            if arguments.cells and (rule, value) in lone(kit.group(1)):
                in_kit_cells[rule] += 1
                continue
        markers[rule] += 1
        places.setdefault(rule, f"({x:.3f}, {y:.3f}) {value.split(':', 1)[0]} in {cell}")
    if span:
        tiles_read += 1
        margins += dropped

if tiles_read:
    print(f"drc: {tiles_read} tiles read, {widened} of them cut again with a wider margin, "
          f"{margins} markers in their margins left to their neighbours")
print(f"drc: {sum(markers.values())} markers in {len(markers)} rules")
for rule, count in markers.most_common():
    print(f"  {rule:<16} {count:>8}   first at {places[rule]}")
for rule, count in in_kit_cells.most_common():
    print(f"drc: {rule} has {count} markers inside kit cells, each also on the cell drawn alone")

if arguments.needs:
    os.makedirs(arguments.needs, exist_ok=True)
    with open(os.path.join(arguments.needs, "wide.txt"), "w") as handle:
        handle.writelines(f"{name}\n" for name in sorted(latch_up_tiles))
    with open(os.path.join(arguments.needs, "cells.txt"), "w") as handle:
        handle.writelines(f"{cell}\n" for cell in sorted(kit_cells))
    print(f"drc: {len(latch_up_tiles)} tiles with latch-up markers and {len(kit_cells)} kit cells "
          f"with markers of other rules listed in {arguments.needs}; not judged in this pass")
    sys.exit(0)

if known is not None:
    new = sorted(set(markers) - known)
    for rule in new:
        print(f"drc: {rule} has {markers[rule]} markers and is not among the {len(known)} known rules")
    if new:
        sys.exit(1)
    print(f"drc: every rule with markers is among the {len(known)} known rules")
