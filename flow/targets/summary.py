#!/usr/bin/env python3
import sys


def main(paths):
    rows = []
    for path in paths:
        try:
            with open(path) as results:
                lines = [line.rstrip("\n").split("\t") for line in results if line.strip()]
        except OSError:
            lines = []
        if not lines:
            rows.append(["FAIL", path, "no results: the run stopped, see its log"])
        rows.extend(lines)

    width = max(len(row[1]) for row in rows)
    for verdict, item, figure in rows:
        print(f"{verdict:4}  {item:{width}}  {figure}")
    failed = sum(row[0] != "PASS" for row in rows)
    print(f"{len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
