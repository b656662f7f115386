#!/usr/bin/env python3
import argparse
import json
import re
import sys

SHOWN = 10

# The constraints' clocks and setup uncertainty. A path to an output port
# carries no capture clock in its report, so the mean arrival that its budget
# counts from is found from these and the required time.
PERIODS_PS = {"clk": 941.0, "rclk": 5000.0}
SETUP_UNCERTAINTY_PS = 28.0

# A timing view folds the block's own clock tree into its arcs and checks, so
# a path that starts or ends at its pins shows no skew of its own.
VIEWS = ("amo_slice",)

# Path classes, tried in order on the start and end point names, with the
# backslashes of escaped names removed. A rule with several patterns needs
# all of them: "start" and "end" must match, "start_not" must not. A rule
# with "clocks" matches a path whose launch and capture clocks differ, and
# "start_port" or "end_port" asks for a port at that end. A path that no rule
# takes is "other".
PORT = r"^[^/]+$"
SYNCHRONIZER = r"(^|[./])u_\w*_sync[./]"
SCAN_INPUT = r"/SI$"
FORWARD_START = r"(^|/)(forward_value|captured_old|result_value|history)\["
FORWARD_END = r"(^|/)(result_value|forward_value|captured_old)\[|(^|/)bk_wr_en\$"
MERGE = r"(^|[./])u_reply_(merge|combine)\d[./]|^u_slice\d/rsp_"
SLICE_REPLY_HEAD = r"^u_slice\d/u_reply\.head_"

TOP_PORTS = [
    ("router", r"^rtr"),
    ("load-store", r"^ls_"),
    ("bank", r"^bk\d"),
    ("register", r"^reg_"),
    ("test", r"^(scan_|test_mode$)"),
    ("power", r"^pwr_"),
]
SLICE_PORTS = [
    ("request", r"^req_"),
    ("bank", r"^bk_"),
    ("spine", r"^(rst_n|scan_en)$"),
    ("test", r"^scan_"),
]

# A synchronizer's own stages count as the crossing, and paths from its last
# stage onwards belong to the receiving clock.
CROSSING_RULES = [
    {"class": "crossing", "clocks": "differ"},
    {"class": "crossing", "end": SYNCHRONIZER},
]
# Scan flip-flops keep their hold check at SI in the functional mode, so a
# chain's hops show among the hold paths.
SCAN_RULES = [
    {"class": "other", "group": "scan chain", "end": SCAN_INPUT, "start_not": PORT},
]
FORWARD_RULES = [
    {"class": "forward", "start": FORWARD_START, "end": FORWARD_END},
]


def port_rules(interfaces):
    rules = []
    for group, pattern in interfaces:
        rules.append({"class": "port", "group": group, "start": pattern, "start_port": True})
        rules.append({"class": "port", "group": group, "end": pattern, "end_port": True})
    return rules


RULES = {
    "slice": CROSSING_RULES + SCAN_RULES + FORWARD_RULES + [
        {"class": "merge", "start": r"^rsp_pop$"},
        {"class": "merge", "end": r"^rsp_"},
    ] + port_rules(SLICE_PORTS),
    "top": CROSSING_RULES + [
        {"class": "crossing", "start": r"^(rst_n|rrst_n|pwr_sleep_req)$"},
    ] + SCAN_RULES + FORWARD_RULES + port_rules(TOP_PORTS) + [
        {"class": "merge", "start": MERGE},
        {"class": "merge", "end": MERGE},
        {"class": "merge", "start_not": r"^u_slice\d/", "end": SLICE_REPLY_HEAD},
    ],
}
RULES["flat"] = RULES["top"]

CLASS_NAMES = {
    "forward": "same-address forward",
    "port": "port",
    "crossing": "crossing",
    "merge": "reply merge",
    "other": "other",
}
CLASS_ORDER = list(CLASS_NAMES)

HOLD_BUFFER = re.compile(r"^hold\d+$")


def plain(name):
    return name.replace("\\", "")


def classify(level, start, end, launch_clock, capture_clock):
    start, end = plain(start), plain(end)
    for rule in RULES[level]:
        if "clocks" in rule:
            if launch_clock != "-" and capture_clock != "-" and launch_clock != capture_clock:
                return rule["class"], rule["class"]
            continue
        if "start" in rule and not re.search(rule["start"], start):
            continue
        if "end" in rule and not re.search(rule["end"], end):
            continue
        if "start_not" in rule and re.search(rule["start_not"], start):
            continue
        if rule.get("start_port") and not re.match(PORT, start):
            continue
        if rule.get("end_port") and not re.match(PORT, end):
            continue
        return rule["class"], rule.get("group", rule["class"])
    return "other", "register to register"


def read_endpoints(path):
    header = None
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            fields = line.split("\t")
            if fields[0] == "slack":
                continue
            if len(fields) != 5:
                raise SystemExit(f"{path}:{number}: cannot read the line: {line}")
            slack, start, end, launch, capture = fields
            rows.append((float(slack), start, end, launch, capture))
    if header is None or not rows:
        raise SystemExit(f"{path}: no header or no endpoint")
    return header, rows


def select(arguments):
    header, rows = read_endpoints(arguments.endpoints)
    kept = {}
    for slack, start, end, launch, capture in sorted(rows):
        key = classify(arguments.level, start, end, launch, capture)
        if len(kept.setdefault(key, [])) < SHOWN:
            kept[key].append((slack, start, end))
    with open(arguments.out, "w") as out:
        out.write(f"# {header}\n")
        for (name, group), paths in sorted(kept.items()):
            for slack, start, end in paths:
                out.write(f"{start}\t{end}\t{name}\t{group}\t{slack:.2f}\n")
    counts = ", ".join(f"{name}/{group} {len(paths)}" for (name, group), paths in sorted(kept.items()))
    print(f"{len(rows)} endpoints; kept {counts}")


def read_paths(path):
    reports = []
    text = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("#path\t"):
                if text is not None:
                    reports.append(text)
                text = []
                continue
            if text is None:
                raise SystemExit(f"{path}: text before the first path")
            text.append(line)
    if text is not None:
        reports.append(text)
    paths = []
    for lines in reports:
        document = json.loads("".join(lines))
        checks = document.get("checks", [])
        if len(checks) != 1:
            raise SystemExit(f"{path}: a report holds {len(checks)} paths, not one")
        paths.append(checks[0])
    return paths


def ps(seconds):
    return seconds * 1e12


def measure(check, side):
    """Delays of one path, in ps, read from its report."""
    source_clock = check.get("source_clock_path") or []
    target_clock = check.get("target_clock_path") or []
    points = check["source_path"]
    launch = ps(source_clock[-1]["arrival"]) if source_clock else None
    capture = ps(target_clock[-1]["arrival"]) if target_clock else None
    # The report gives the pessimism removal with the sign that it adds to
    # the required time, and a hold check's margin as the negative hold time.
    crpr = ps(check.get("crpr", 0.0))
    margin = ps(check.get("margin", 0.0))

    start_port = points[0]["instance"] == ""
    end_port = points[-1]["instance"] == ""
    cell = wire = outside = 0.0
    if start_port:
        outside += ps(points[0]["arrival"]) - (launch or 0.0)
    else:
        cell += ps(points[0]["arrival"]) - (launch or 0.0)
    instances = []
    for before, after in zip(points, points[1:]):
        step = ps(after["arrival"]) - ps(before["arrival"])
        if after["instance"] and after["instance"] == before["instance"]:
            cell += step
            instances.append(after["instance"])
        else:
            wire += step
    if end_port:
        outside += margin
        if side == "max" and check.get("type") == "output_delay" and check.get("target_clock") in PERIODS_PS:
            capture = (ps(check["required_time"]) - PERIODS_PS[check["target_clock"]] + margin
                       + SETUP_UNCERTAINTY_PS - crpr)

    skew = None
    on_view = any(point["instance"] and point["cell"] in VIEWS for point in (points[0], points[-1]))
    if launch is not None and capture is not None and not on_view:
        skew = launch - capture - crpr if side == "max" else capture + crpr - launch
    stages = list(dict.fromkeys(instances))
    return {
        "launch": launch, "capture": capture, "crpr": crpr, "skew": skew,
        "cell": cell, "wire": wire, "outside": outside,
        "check": 0.0 if end_port else (margin if side == "max" else -margin),
        "stages": len(stages), "hold_buffers": sum(1 for inst in stages if HOLD_BUFFER.match(inst)),
        "start_port": start_port, "end_port": end_port, "type": check.get("type", ""),
    }


# What limits a path, decided from its own delays:
# setup: a port budget where the time outside the level is at least 40% of
#   the period; clock skew where the launch clock is late against the capture
#   by at least 10% of the data delay; wire where the nets take at least 40%
#   of the data delay; logic depth otherwise.
# hold: a port budget on a path from or to a port; clock skew where the
#   capture clock is late against the launch by at least half the data delay;
#   wire where the nets take at least half the data delay; logic depth
#   otherwise (a short path, mended by hold buffers or none).
def limit(figures, side, period):
    data = figures["cell"] + figures["wire"]
    skew = figures["skew"] or 0.0
    if side == "max":
        if figures["outside"] >= 0.4 * period:
            return "port budget"
        if skew >= 0.1 * data:
            return "clock skew"
        if figures["wire"] >= 0.4 * data:
            return "wire"
        return "logic depth"
    if figures["start_port"] or figures["end_port"]:
        return "port budget"
    if skew >= 0.5 * data:
        return "clock skew"
    if figures["wire"] >= 0.5 * data:
        return "wire"
    return "logic depth"


def short(name):
    """A name without the register's cell suffix and its clock or data pin."""
    name = plain(name)
    instance, _, pin = name.rpartition("/")
    if not instance or pin not in ("CLK", "D", "Q", "QN", "SI", "SE"):
        return name
    instance = re.sub(r"\$_\w+$", "", instance)
    return instance if pin in ("CLK", "D", "Q", "QN") else f"{instance}/{pin}"


def figure(value, digits=1):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


def label(row):
    if row["group"] == row["class"]:
        return CLASS_NAMES[row["class"]]
    return f"{CLASS_NAMES[row['class']]}, {row['group']}"


def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def tables(arguments):
    side = {"slow": "max", "fast": "min"}[arguments.corner]
    selection = []
    with open(arguments.selected) as stream:
        header = stream.readline().lstrip("#").strip()
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"{arguments.selected}: cannot read the line: {line}")
            selection.append(fields)
    checks = read_paths(arguments.paths)
    if len(checks) != len(selection):
        raise SystemExit(f"{arguments.paths}: {len(checks)} reports for {len(selection)} selected paths")

    rows = []
    for (start, end, name, group, listed), check in zip(selection, checks):
        figures = measure(check, side)
        slack = ps(check["slack"])
        if abs(slack - float(listed)) > 0.5:
            raise SystemExit(f"{start} to {end}: reported slack {slack:.2f} ps against {listed} ps listed")
        rows.append({"class": name, "group": group, "start": start, "end": end, "slack": slack,
                     "limit": limit(figures, side, PERIODS_PS.get(check.get("target_clock"), PERIODS_PS["clk"])),
                     **figures})
    rows.sort(key=lambda row: row["slack"])
    for rank, row in enumerate(rows, 1):
        row["rank"] = rank

    columns = ["rank", "class", "group", "slack", "limit", "stages", "cell", "wire", "outside", "skew",
               "launch", "capture", "crpr", "check", "hold_buffers", "start", "end"]
    with open(arguments.out_tsv, "w") as out:
        out.write(f"# {header}\n")
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(figure(row[c]) for c in columns) + "\n")

    # worst and tenth of each class, with the worst path's figures
    summary = []
    groups = {}
    for row in rows:
        groups.setdefault((row["class"], row["group"]), []).append(row)
    order = sorted(groups, key=lambda key: (CLASS_ORDER.index(key[0]), groups[key][0]["slack"]))
    for key in order:
        paths = groups[key]
        worst = paths[0]
        tenth = figure(paths[SHOWN - 1]["slack"]) if len(paths) >= SHOWN else "-"
        summary.append([label(worst), figure(worst["slack"]), tenth, short(worst["start"]), short(worst["end"]),
                        worst["limit"], worst["stages"], figure(worst["cell"], 0), figure(worst["wire"], 0),
                        figure(worst["outside"], 0), figure(worst["skew"], 0)])
    headers = ["Class", "Worst", "10th", "Start", "End", "Limit", "Stages", "Cells", "Wires", "Outside", "Skew"]

    margin = [row for row in rows if row["slack"] < arguments.margin]
    low = [[label(row), figure(row["slack"]), short(row["start"]), short(row["end"]), row["limit"], row["stages"],
            row["hold_buffers"], figure(row["skew"], 0)] for row in margin]
    with open(arguments.out_rst, "w") as out:
        out.write(f".. generated by flow/reports/worst_paths.py from {header}\n\n")
        out.write(rst_table(headers, summary) + "\n")
        if low:
            out.write(f"\nPaths under {arguments.margin:g} ps:\n\n")
            out.write(rst_table(["Class", "Slack", "Start", "End", "Limit", "Stages", "Hold buffers", "Skew"], low) + "\n")
    print(f"{len(rows)} paths, worst {rows[0]['slack']:.1f} ps ({label(rows[0])}), "
          f"{len(margin)} under {arguments.margin:g} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chooser = commands.add_parser("select")
    chooser.add_argument("--level", choices=sorted(RULES), required=True)
    chooser.add_argument("--endpoints", required=True)
    chooser.add_argument("--out", required=True)
    writer = commands.add_parser("tables")
    writer.add_argument("--corner", choices=["slow", "fast"], required=True)
    writer.add_argument("--selected", required=True)
    writer.add_argument("--paths", required=True)
    writer.add_argument("--margin", type=float, default=10.0)
    writer.add_argument("--out-tsv", required=True)
    writer.add_argument("--out-rst", required=True)
    arguments = parser.parse_args()
    if arguments.command == "select":
        select(arguments)
    else:
        tables(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
