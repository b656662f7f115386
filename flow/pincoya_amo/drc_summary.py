# usage: drc_summary.py (REPORT.lyrdb | --tiles TILES.txt) [--known MARKERS.txt]
#
# Markers by rule, from one report of the deck or from the reports of the
# tiles that drc_tiles.py lists. A marker of a tile counts only where its
# centre lies in the tile's own span, so that none counts twice. With --known, every rule with markers
# must also have them in the given list (one marker a line, rule first, as the
# sign-off's windowed run writes it for the same GDS).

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
            yield rules[category], point.x, point.y, value


markers = collections.Counter()
places = {}
tiles_read = margins = 0
if arguments.report:
    sources = [(arguments.report, None)]
else:
    folder = os.path.dirname(arguments.tiles)
    sources = []
    with open(arguments.tiles) as handle:
        for line in handle:
            name, left, bottom, right, top = line.split()
            sources.append((os.path.join(folder, f"{name}.lyrdb"), tuple(map(float, (left, bottom, right, top)))))
    if not sources:
        sys.exit(f"drc: no tiles in {arguments.tiles}")

for path, span in sources:
    kept = dropped = 0
    for rule, x, y, value in read(path):
        if span and not (span[0] <= x < span[2] and span[1] <= y < span[3]):
            dropped += 1
            continue
        kept += 1
        markers[rule] += 1
        places.setdefault(rule, f"({x:.3f}, {y:.3f}) {value.split(':', 1)[0]}")
    if span:
        tiles_read += 1
        margins += dropped

if tiles_read:
    print(f"drc: {tiles_read} tiles read, {margins} markers in their margins left to their neighbours")
print(f"drc: {sum(markers.values())} markers in {len(markers)} rules")
for rule, count in markers.most_common():
    print(f"  {rule:<16} {count:>8}   first at {places[rule]}")

if arguments.known:
    with open(arguments.known) as handle:
        known = {line.split()[0] for line in handle if line.strip()}
    if not known:
        sys.exit(f"drc: {arguments.known} lists no marker")
    new = sorted(set(markers) - known)
    for rule in new:
        print(f"drc: {rule} has {markers[rule]} markers and is not among the {len(known)} known rules")
    if new:
        sys.exit(1)
    print(f"drc: every rule with markers is among the {len(known)} known rules")
