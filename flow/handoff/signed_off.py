# usage: signed_off.py REPORT_JSON

import hashlib
import json
import pathlib
import sys

report_path = pathlib.Path(sys.argv[1])
if not report_path.is_file():
    sys.exit(f"sign-off: {report_path} is missing; run make signoff first")
report = json.loads(report_path.read_text())
if report.get("verdict") != "PASS":
    sys.exit(f"sign-off: {report_path} gives {report.get('verdict')}, not PASS")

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
print(f"sign-off: {report['name']} PASS, its {len(inputs)} inputs unchanged")
