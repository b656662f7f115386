# usage: drc_summary.py REPORT.lyrdb [--known MARKERS.txt]
#
# Markers of the whole-die run by rule. With --known, every rule that has
# markers here must also have them in the given list (one marker a line, rule
# first, as the sign-off's windowed run writes it for the same GDS), so that a
# class of marker that the windows never met fails.

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--known")
arguments = parser.parse_args()

try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"drc: cannot read {arguments.report}: {error}")
if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
    sys.exit(f"drc: {arguments.report} is no complete report database")

# The deck names one rule with blanks only, so a rule goes by the first word
# of its description where its name is blank.
rules = {}
for category in root.find("categories"):
    name = category.findtext("name")
    rules[name] = name.strip() or (category.findtext("description") or "").split(" ")[0]

markers = collections.Counter()
boxes = {}
for item in root.find("items"):
    category = (item.findtext("category") or "")[1:-1]
    if category not in rules or not rules[category]:
        sys.exit(f"drc: marker of unknown rule {category!r}")
    rule = rules[category]
    markers[rule] += 1
    boxes.setdefault(rule, item.findtext("values/value"))

print(f"drc: {len(rules)} rules, {sum(markers.values())} markers in {len(markers)} rules")
for rule, count in markers.most_common():
    print(f"  {rule:<16} {count:>8}   first at {boxes[rule]}")

if arguments.known:
    with open(arguments.known) as handle:
        known = {line.split()[0] for line in handle if line.strip()}
    new = sorted(set(markers) - known)
    for rule in new:
        print(f"drc: {rule} has {markers[rule]} markers and is not among the {len(known)} known rules")
    if new:
        sys.exit(1)
    print(f"drc: every rule with markers is among the {len(known)} known rules")
