"""Cells and area of a synthesized ASAP7 netlist, by threshold voltage."""

import gzip
import os
import re
import sys
from pathlib import Path

LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def cell_areas():
    areas = {}
    for path in LIB_DIR.glob("asap7sc7p5t_*_SS_nldm_*.lib*"):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"cell\s*\((\w+)\)\s*\{\s*area\s*:\s*([\d.]+)", text):
            areas[match.group(1)] = float(match.group(2))
    return areas


def main():
    netlist = Path(sys.argv[1]).read_text()
    areas = cell_areas()
    cells = re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", netlist, re.M)
    count = {flavour: 0 for flavour in FLAVOURS}
    area = {flavour: 0.0 for flavour in FLAVOURS}
    flops = 0
    for cell in cells:
        flavour = cell.rsplit("_", 1)[1]
        count[flavour] += 1
        area[flavour] += areas.get(cell, 0.0)
        flops += cell.startswith("DFF")
    total = len(cells)
    parts = [f"cells {total:6d}  area {sum(area.values()):8.1f} um2  flops {flops:5d}"]
    for flavour, name in FLAVOURS.items():
        share = 100.0 * count[flavour] / total if total else 0.0
        parts.append(f"{name} {count[flavour]:6d} ({share:4.1f}%) {area[flavour]:7.1f} um2")
    print("  ".join(parts))


if __name__ == "__main__":
    main()
