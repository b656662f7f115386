#!/usr/bin/env python3
import argparse
import os
import re
import sys

DESIGN = re.compile(r"^setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps, TNS (-?[0-9.]+) / (-?[0-9.]+) ps$")


def design_row(folder, mode, corner):
    """Whole-design slack of one session, or the reason it has none."""
    path = os.path.join(folder, "results.tsv")
    try:
        with open(path) as results:
            rows = [line.rstrip("\n").split("\t") for line in results if line.strip()]
    except OSError:
        return None, f"no results in {path}: the session stopped, see its log"
    for row in rows:
        if len(row) == 3 and row[1] == f"{mode} {corner} design":
            match = DESIGN.match(row[2])
            if not match:
                return None, f"unreadable design row in {path}: {row[2]}"
            return {"setup": float(match.group(1)), "hold": float(match.group(2))}, None
    return None, f"no design row in {path}"


def endpoints(folder, side):
    path = os.path.join(folder, "endpoints.tsv")
    found = []
    try:
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    return None
                if fields[0] == side:
                    found.append(fields)
    except OSError:
        return None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--steps-status", type=int, required=True)
    parser.add_argument("--setup-factor", required=True)
    parser.add_argument("--sharp-factor", required=True)
    parser.add_argument("--sharp-ratio", required=True)
    parser.add_argument("--hold-factor", required=True)
    parser.add_argument("--setup-target", type=float, required=True)
    parser.add_argument("--glitch-limit", type=float, required=True)
    args = parser.parse_args()

    coupling = {
        "nominal": "1x",
        "slow-bound": f"{args.setup_factor}x, {args.sharp_factor}x beside slews under {args.sharp_ratio} of its own",
        "fast-bound": f"{args.hold_factor}x",
    }
    # a step that failed can leave an earlier run's files in place
    verdicts = []
    if args.steps_status:
        verdicts.append(("FAIL", "steps", f"make stopped with status {args.steps_status}, see its output"))
    lines = ["run                          setup WNS  hold WNS   coupling"]
    worst_lines = []
    for mode in args.modes.split():
        for corner, side in (("slow", "max"), ("fast", "min")):
            for variant in ("nominal", "bound"):
                folder = os.path.join(args.build, f"{mode}-{corner}-{variant}")
                label = coupling["nominal" if variant == "nominal" else f"{corner}-bound"]
                slack, problem = design_row(folder, mode, corner)
                ends = endpoints(folder, side)
                name = f"{mode} {corner} {variant}"
                if problem or ends is None:
                    verdicts.append(("FAIL", name, problem or f"no endpoints in {folder}"))
                    lines.append(f"{name:28} {'-':>9}  {'-':>9}  {label}")
                    continue
                lines.append(f"{name:28} {slack['setup']:9.1f}  {slack['hold']:9.1f}  {label}")
                check = "setup" if corner == "slow" else "hold"
                for _, slack_text, endpoint, startpoint, _ in ends[:3 if variant == "bound" else 1]:
                    worst_lines.append(f"{name:28} {check:5} {slack_text:>8}  {endpoint}  from {startpoint}")
                if variant == "nominal":
                    continue
                figure = f"{check} {slack[check]:.1f} ps with coupling {label}"
                if corner == "slow":
                    target = "met" if slack["setup"] >= args.setup_target else "missed"
                    figure += f"; release target +{args.setup_target:g} ps {target}"
                verdicts.append(("PASS" if slack[check] >= 0 else "FAIL", f"{mode} {corner} {check} bound", figure))

    # glitch screen
    nets_path = os.path.join(args.build, "glitch", "nets.tsv")
    glitch_lines = []
    try:
        with open(nets_path) as table:
            header = table.readline().rstrip("\n").split("\t")
            fields = [line.rstrip("\n").split("\t") for line in table if line.strip()]
        if header[:3] != ["bump", "ratio", "net"] or not fields or any(len(row) != len(header) for row in fields):
            raise ValueError(f"{nets_path} is malformed")
        rows = [dict(zip(header, row)) for row in fields]
        over = [row for row in rows if float(row["bump"]) > args.glitch_limit]
        for row in over:
            verdicts.append(("FAIL", f"glitch {row['net']}", f"{float(row['bump']):.1f}% of VDD ({row['classes']}, "
                             f"driven by {row['driver cell']}), limit {args.glitch_limit:g}%"))
        if not over:
            verdicts.append(("PASS", "glitch screen", f"{len(rows)} nets, worst {float(rows[0]['bump']):.1f}% of VDD "
                             f"on {rows[0]['net']}, limit {args.glitch_limit:g}%"))
        glitch_lines.append("bump %VDD  Cc/Ctot %  net  class  driver  total fF  worst neighbour (edge ps)")
        for row in rows[:15]:
            glitch_lines.append(f"{float(row['bump']):8.1f}  {float(row['ratio']):8.1f}  {row['net']}  {row['classes']}  "
                                f"{row['driver']} {row['driver cell']}  {row['total fF']}  "
                                f"{row['worst neighbour']} ({row['its edge ps']})")
    except (OSError, ValueError, KeyError) as error:
        verdicts.append(("FAIL", "glitch screen", f"no screen: {error}"))

    print("\n".join(lines))
    print()
    print("\n".join(worst_lines))
    if glitch_lines:
        print()
        print("\n".join(glitch_lines))
    print()
    width = max(len(item) for _, item, _ in verdicts)
    for verdict, item, figure in verdicts:
        print(f"{verdict:4}  {item:{width}}  {figure}")
    failed = sum(verdict != "PASS" for verdict, _, _ in verdicts)
    print(f"{len(verdicts) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
