# usage: drc_summary.py (REPORT.lyrdb | --strips STRIPS.txt) [--known MARKERS.txt]
#
# Markers by rule, from one report of the deck or from the reports of the
# strips that drc_strips.py lists. A marker of a strip counts only where its
# centre lies in the strip's own span. With --known, every rule with markers
# must also have them in the given list (one marker a line, rule first, as the
# sign-off's windowed run writes it for the same GDS).

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("report", nargs="?")
parser.add_argument("--strips")
parser.add_argument("--known")
arguments = parser.parse_args()
if bool(arguments.report) == bool(arguments.strips):
    sys.exit("drc: give one report or --strips")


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

    for item in root.find("items"):
        category = (item.findtext("category") or "")[1:-1]
        if category not in rules or not rules[category]:
            sys.exit(f"drc: {path}: marker of unknown rule {category!r}")
        value = item.findtext("values/value") or ""
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.split(":", 1)[-1])]
        if len(numbers) < 2 or len(numbers) % 2:
            sys.exit(f"drc: {path}: marker of {rules[category]} without a shape: {value!r}")
        xs, ys = numbers[0::2], numbers[1::2]
        yield rules[category], (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, value


markers = collections.Counter()
places = {}
if arguments.report:
    sources = [(arguments.report, None)]
else:
    folder = os.path.dirname(arguments.strips)
    sources = []
    with open(arguments.strips) as handle:
        for line in handle:
            name, left, bottom, right, top = line.split()
            sources.append((os.path.join(folder, f"{name}.lyrdb"), (float(left), float(right))))
    if not sources:
        sys.exit(f"drc: no strips in {arguments.strips}")

for path, span in sources:
    kept = dropped = 0
    for rule, x, y, value in read(path):
        if span and not span[0] <= x < span[1]:
            dropped += 1
            continue
        kept += 1
        markers[rule] += 1
        places.setdefault(rule, value)
    if span:
        print(f"drc: {os.path.basename(path)} x {span[0]:.3f} to {span[1]:.3f} um: {kept} markers, "
              f"{dropped} in its margins left to its neighbours")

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
