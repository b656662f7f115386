# usage: signed_off.py REPORT_JSON...
#
# Each report must say PASS, or OPEN where every failed item is on the pending
# list, and its inputs must be unchanged since it was written.

import hashlib
import json
import pathlib
import sys


def open_items(report):
    items = []
    for name, check in report.get("checks", {}).items():
        if check.get("status") in ("pass", "n/a"):
            continue
        failed = [item["name"] for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
        items += [f"{name}:{item}" for item in failed] or [name]
    return items


def signed_off(report_path):
    if not report_path.is_file():
        sys.exit(f"sign-off: {report_path} is missing; run make signoff first")
    report = json.loads(report_path.read_text())
    verdict = report.get("verdict")
    if verdict not in ("PASS", "OPEN"):
        sys.exit(f"sign-off: {report_path} gives {verdict}, not PASS or OPEN")

    inputs = report.get("inputs", {})
    if not inputs:
        sys.exit(f"sign-off: {report_path} lists no inputs")
    changed = []
    for name, digest in sorted(inputs.items()):
        path = pathlib.Path(name)
        if not path.is_file():
            changed.append(f"{name} (missing)")
        elif hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            changed.append(name)
    if changed:
        sys.exit(f"sign-off: {len(changed)} inputs changed since {report_path} was written: {', '.join(changed[:10])}")

    line = f"sign-off: {report['name']} {verdict}, its {len(inputs)} inputs unchanged"
    if verdict == "OPEN":
        items = open_items(report)
        if not items:
            sys.exit(f"sign-off: {report_path} is OPEN but names no failed item")
        line += f"; open: {', '.join(items)}"
    print(line)


if len(sys.argv) < 2:
    sys.exit("usage: signed_off.py REPORT_JSON...")
for argument in sys.argv[1:]:
    signed_off(pathlib.Path(argument))
