"""Prints the rows of the pending lists that name a sign-off configuration,
one a line with its file and line number, and nothing where none does.

usage: pending_rows.py NAME [LIST ...]

A row's key is NAME:CHECK or NAME:CHECK:ITEM, and its NAME may hold * or
narrow the configuration to a variant (NAME-VARIANT). Rows whose key names
another configuration, or no check, are left out. The lists default to
tb/pending and signoff/pending, and a list that is not there holds no row.
"""

import fnmatch
import pathlib
import sys


def rows_of(name, path):
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key = text.split()[0]
        if ":" not in key:
            continue
        configuration = key.split(":", 1)[0]
        if fnmatch.fnmatchcase(name, configuration) or configuration.startswith(f"{name}-"):
            found.append(f"{path}:{number}: {text}")
    return found


if len(sys.argv) < 2:
    sys.exit(__doc__.strip())
name = sys.argv[1]
for listing in sys.argv[2:] or ["tb/pending", "signoff/pending"]:
    path = pathlib.Path(listing)
    if path.exists():
        for row in rows_of(name, path):
            print(row)
