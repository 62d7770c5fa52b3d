#!/usr/bin/env python3
"""Writes the record rows of ECO configurations as copies of their bases' rows.

    eco_record_rows.py RECORD BASE=ECO ...

The record check then compares an ECO layout's figures with those of its base.
"""

import sys


def main():
    if len(sys.argv) < 3 or not all("=" in pair for pair in sys.argv[2:]):
        sys.exit(__doc__)
    path = sys.argv[1]
    pairs = dict(pair.split("=", 1) for pair in sys.argv[2:])
    lines = open(path).read().splitlines()
    header, rows = lines[0], [line.split(",") for line in lines[1:] if line]
    if header != "name,figure,value" or any(len(row) != 3 for row in rows):
        sys.exit(f"{path} is not a record of name, figure and value")
    kept = [row for row in rows if row[0] not in pairs.values()]
    for base, eco in pairs.items():
        copied = [[eco, figure, value] for name, figure, value in kept if name == base]
        if not copied:
            sys.exit(f"{path} has no rows of {base}")
        kept += copied
    with open(path, "w") as handle:
        handle.write("\n".join([header] + [",".join(row) for row in kept]) + "\n")


if __name__ == "__main__":
    main()
