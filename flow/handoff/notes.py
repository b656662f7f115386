"""Writes the notes of a hand-off folder to standard output, with its files,
the corners of its timing models and the lines of its read-back checks.

usage: notes.py HANDOFF_DIR
"""

import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
logs = folder / "logs"

CONTENTS = [
    (r"pincoya_amo\.gds$", "layout, with the slices' and the kit's cells merged"),
    (r"\.gds$", "layout, with the kit's cells merged"),
    (r"\.lef$", "abstract"),
    (r"_pg\.v$", "netlist with supply ports and connections, for LVS"),
    (r"\.v$", "netlist"),
    (r"_(slow|typical|fast)\.lib$", "timing model, functional mode"),
    (r"\.spef$", "parasitics"),
    (r"_(func|slices_off|shift)_1200mhz\.sdc$", "constraints of the mode at the 1.2 GHz grade"),
    (r"_(func|slices_off|shift)_base\.sdc$", "constraints of the mode at the base grade"),
    (r"\.upf$", "power intent"),
    (r"_bumps\.csv$", "bump map"),
]


def content(name):
    for pattern, text in CONTENTS:
        if re.search(pattern, name):
            return text
    sys.exit(f"notes: no description for {name}")


def log_lines(pattern, prefix):
    lines = []
    for log in sorted(logs.glob(pattern)):
        lines += [line.strip() for line in log.read_text().splitlines() if prefix in line]
    if not lines:
        sys.exit(f"notes: no line '{prefix}' in {logs}/{pattern}")
    return lines


# grade, its name in the notes, and the top's sign-off configuration
GRADES = [
    ("1200mhz", "1.2 GHz", "pincoya_amo_1200mhz"),
    ("base", "base", "pincoya_amo"),
]


def grade_rows():
    verdicts = {}
    for line in log_lines("signed_off.log", "sign-off:"):
        words = line.split()
        verdicts[words[1]] = (words[2].rstrip(","), line.partition("; open: ")[2])
    periods = {}
    for line in log_lines("check_sdc.log", "sdc:"):
        found = re.search(r" reads as func at SPEED_GRADE (\S+), clk ([0-9]+) ps", line)
        if found:
            periods[found.group(1)] = found.group(2)
    rows = []
    for grade, title, configuration in GRADES:
        if configuration not in verdicts or grade not in periods:
            sys.exit(f"notes: no sign-off verdict or read-back clock for the grade {grade}")
        verdict, items = verdicts[configuration]
        rows.append((grade, title, periods[grade], configuration, verdict, items))
    return rows


def corner(lib):
    text = lib.read_text(errors="replace")[:4000]
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text)
    if not voltage or not temperature:
        sys.exit(f"notes: {lib} gives no nominal voltage or temperature")
    return voltage.group(1), temperature.group(1)


print("""Pincoya-AMO hand-off
====================

The block pincoya_amo sits on VDD and holds eight copies (u_slice0 to
u_slice7) of the hardened partition amo_slice, which sit on the switched supply
VDD_SW, and the segment-table SRAM fakeram_256x128. VSS is shared. One layout
serves two speed grades: clk runs at 833 ps at the 1.2 GHz grade, the one the
layout is built at, and at 941 ps at the base grade. rclk runs at 5 ns at both.
Every file here was written or copied from the final databases of that layout,
and read back before the folder was accepted.

Speed grades
------------

  Grade     clk (ps)  Sign-off configuration  Verdict""")
rows = grade_rows()
for grade, title, period, configuration, verdict, items in rows:
    print(f"  {title:<9} {period:<9} {configuration:<23} {verdict}")
for grade, title, period, configuration, verdict, items in rows:
    if verdict == "OPEN":
        print(f"""
Sign-off of the {title} grade is open: every item that failed is on the
project's pending list ({items}).""")
if all(row[4] == "PASS" for row in rows):
    print("""
Both grades passed sign-off with nothing open.""")

print("""
Files
-----
""")
for level in ("pincoya_amo", "amo_slice"):
    for path in sorted((folder / level).iterdir()):
        print(f"  {level}/{path.name:<32} {path.stat().st_size:>12,d}  {content(path.name)}")

print("""
Corners
-------

  Model     Kit   Voltage (V)  Temperature (C)""")
for name, kit in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
    voltage, temperature = corner(folder / "pincoya_amo" / f"pincoya_amo_{name}.lib")
    print(f"  {name:<9} {kit:<5} {voltage:<12} {temperature}")

print("""
The models of the top are written one corner a run, from the functional
mode without port drivers (constraints/pincoya_amo/views.sdc) at the 1.2 GHz
grade, with the slice's model of the same corner. They serve both grades,
since the clock period of the constraints does not enter a model. The SRAM
has a typical model only, which the constraints derate by 10% at every
corner. Path exceptions with -through or -to (the bounds on the crossings
between clk and rclk) are not carried into the models, so paths from ports
across the two clocks may be modelled tighter than sign-off timed them.

ASAP7's extraction rules hold one corner, so the three parasitics files of the
top are the same extraction of the final database. The slice's parasitics are
the single file that the top's timing used.

Each grade has its own file for each mode, with that grade's clk period and
port budgets written in, so the files read no SPEED_GRADE. Each was read back
beside its sources at its grade and gave the same constraints. The mode
constraints source sign-off's procedures in /opt/signoff/sdc.tcl, whose
at_mean_arrival gives the port delays against the mean clock arrival of the
block's registers. The integrator needs that file or the same procedure.

Abstract and bumps
------------------

The abstract obstructs M1 to M8 over the whole die. On M9 the grid's straps are
obstructed, except where a bump lands: there each strap of the bump's net,
clipped to the 16 um pad, is a supply pin (VDD, VDD_SW or VSS). The bump map
lists each bump's centre, layer and pad size; every bump was found over an M9
strap of its net in the final database.

The merged GDS holds fakeram_256x128 as an empty cell, because the kit has no
layout for it, and the integrator places the real SRAM's layout there. The
kit's cells and vias that both levels bring hold their shapes twice in the
merged GDS, as identical copies.

Checks
------
""")
for line in log_lines("signed_off.log", "sign-off:") + log_lines("bumps.log", "FLW-0950") + \
        log_lines("check_lef_*.log", "FLW-0951") + log_lines("check_liberty_*.log", "liberty:") + \
        log_lines("check_sdc.log", "sdc: pincoya_amo") + log_lines("check_upf.log", "FLW-0954") + \
        log_lines("check_gds.log", "gds:"):
    print(f"  {re.sub(r'^.*?(FLW-[0-9]+)] ', '', line)}")

print("""
Power intent that no tool checked
---------------------------------

The UPF was read by the layout tool's reader on the final top with no warning.
The reader keeps the power domains, their elements and the isolation
strategies, and the check found every element among the instances and the
interface cell (AND2x2_ASAP7_75t_R) in the libraries. The rest was accepted
and not kept, so nothing compared it with the layout:

  - the supply ports, nets and sets, and each domain's primary supply, so the
    reader never tied TOP to VDD and SLICES to VDD_SW (the netlist with
    supplies connects every supply pin, but was not compared with the UPF)
  - every add_power_state, with the 0.70 V of the ON states
  - the -elements and -isolation_supply of set_isolation
  - the isolation signals clamp_pass[0] to clamp_pass[7], which are RTL nets
    that the flat final netlist no longer has (the project's isolation check
    traces the clamps of the routed netlist instead)
  - whether the netlist's clamps are the interface cell named, at the place
    that -location parent and -applies_to outputs give

Sign-off does not read the UPF.""")
