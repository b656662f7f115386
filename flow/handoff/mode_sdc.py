"""Writes one SDC a mode, as sign-off reads the modes of a design, with the
project's own sourced files put in place of their source lines.

usage: mode_sdc.py SIGNOFF_TOML OUT_DIR PREFIX
"""

import pathlib
import re
import sys
import tomllib

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def inline(path, seen):
    if path in seen:
        sys.exit(f"sdc: {path} sources itself")
    if not path.is_file():
        sys.exit(f"sdc: {path} is missing")
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match and not pathlib.Path(match.group(1)).is_absolute():
            lines.append(f"# {match.group(1)}")
            lines.extend(inline(pathlib.Path(match.group(1)), seen | {path}))
            lines.append(f"# end of {match.group(1)}")
        elif not match and re.match(r"^\s*source\b", line):
            sys.exit(f"sdc: cannot follow '{line.strip()}' in {path}")
        else:
            lines.append(line)
    return lines


configuration, out, prefix = sys.argv[1:]
modes = tomllib.loads(pathlib.Path(configuration).read_text()).get("mode", [])
if not modes:
    sys.exit(f"sdc: {configuration} names no mode")
for mode in modes:
    lines = []
    for name in mode["sdc"]:
        lines.append(f"# {name}")
        lines.extend(inline(pathlib.Path(name), set()))
    target = pathlib.Path(out) / f"{prefix}_{mode['name']}.sdc"
    target.write_text("\n".join(lines) + "\n")
    print(f"sdc: {target} from {', '.join(mode['sdc'])}")
