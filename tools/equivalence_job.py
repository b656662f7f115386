"""eqcheck job for a placed netlist against the RTL reference.

The layout flow rewires the scan outputs, so they leave the reference
(gatesyn ref --remove-port) and a copy of the netlist.
"""

import argparse
import re
import shutil
from pathlib import Path


def drop_output(text, port):
    text = re.sub(rf"\(\s*(.*?)\);", lambda m: "(" + ",".join(
        p for p in m.group(1).split(",") if p.strip() != port) + ");", text, count=1, flags=re.S)
    return re.sub(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){port}\s*;", rf"\1wire\2{port};", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(drop_output(netlist, "scan_out"))
    shutil.copytree(Path(args.stages).resolve(), inputs / "stages", dirs_exist_ok=True)

    libs = ", ".join(f"'{lib}'" for lib in args.libs.split())
    job = f"""input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {{scan_en: 0}}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: 900
report_json: report.json
"""
    (folder / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
