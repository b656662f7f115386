"""Writes one SDC a mode, as sign-off reads the modes of a design, with the
project's own sourced files put in place of their source lines and the speed
grade of the mode's SPEED_GRADE put in place of its selection.

usage: mode_sdc.py SIGNOFF_TOML OUT_DIR PREFIX LIST

LIST gains a line for each file: grade, mode, file and sources, parted by tabs.
"""

import pathlib
import re
import sys
import tomllib

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
GRADE = re.compile(r"^\s*set\s+speed_grade\b")
SWITCH = re.compile(r"^(\s*)switch\s+--\s+\$speed_grade\s+\{\s*$")
ARM = re.compile(r"^\s*(\S+)\s+\{\s*$")


def resolve_grade(lines, start, grade, path):
    """The selection that starts at lines[start], as the lines of one grade,
    and the index of the line after it."""
    match = SWITCH.match(lines[start + 1]) if start + 1 < len(lines) else None
    if not match:
        sys.exit(f"sdc: {path}: 'set speed_grade' is not followed by its switch")
    indent = match.group(1)
    arms = {}
    current = None
    index = start + 2
    while index < len(lines):
        line = lines[index]
        if line == f"{indent}}}":
            break
        arm = ARM.match(line)
        if current is None and arm:
            current = arm.group(1)
            arms[current] = []
        elif current is not None and line.strip() == "}":
            current = None
        elif current is not None:
            arms[current].append(line.strip())
        else:
            sys.exit(f"sdc: {path}: cannot read '{line.strip()}' in the grade selection")
        index += 1
    else:
        sys.exit(f"sdc: {path}: the grade selection has no end")
    if grade not in arms or grade == "default":
        sys.exit(f"sdc: {path} has no speed grade {grade}")
    return [f"# speed grade {grade}, written out for the hand-off"] + arms[grade], index + 1


def inline(path, seen, grade):
    if path in seen:
        sys.exit(f"sdc: {path} sources itself")
    if not path.is_file():
        sys.exit(f"sdc: {path} is missing")
    source_lines = path.read_text().splitlines()
    lines = []
    index = 0
    while index < len(source_lines):
        line = source_lines[index]
        match = SOURCE.match(line)
        if GRADE.match(line):
            # the selection's label and comments go with it
            while lines and lines[-1].startswith("#"):
                lines.pop()
            resolved, index = resolve_grade(source_lines, index, grade, path)
            lines.extend(resolved)
            continue
        if match and not pathlib.Path(match.group(1)).is_absolute():
            lines.append(f"# {match.group(1)}")
            lines.extend(inline(pathlib.Path(match.group(1)), seen | {path}, grade))
            lines.append(f"# end of {match.group(1)}")
        elif not match and re.match(r"^\s*source\b", line):
            sys.exit(f"sdc: cannot follow '{line.strip()}' in {path}")
        else:
            lines.append(line)
        index += 1
    return lines


configuration, out, prefix, listing = sys.argv[1:]
modes = tomllib.loads(pathlib.Path(configuration).read_text()).get("mode", [])
if not modes:
    sys.exit(f"sdc: {configuration} names no mode")
for mode in modes:
    grade = mode.get("vars", {}).get("SPEED_GRADE")
    if not grade:
        sys.exit(f"sdc: mode {mode['name']} of {configuration} gives no SPEED_GRADE")
    lines = []
    for name in mode["sdc"]:
        lines.append(f"# {name}")
        lines.extend(inline(pathlib.Path(name), set(), grade))
    text = "\n".join(lines) + "\n"
    if re.search(r"SPEED_GRADE|speed_grade", text):
        sys.exit(f"sdc: the grade of {mode['name']} is still selected in the written text")
    target = pathlib.Path(out) / f"{prefix}_{mode['name']}_{grade}.sdc"
    target.write_text(text)
    with open(listing, "a") as entries:
        entries.write("\t".join([grade, mode["name"], str(target), " ".join(mode["sdc"])]) + "\n")
    print(f"sdc: {target} from {', '.join(mode['sdc'])} at SPEED_GRADE {grade}")
