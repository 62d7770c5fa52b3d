#!/usr/bin/env python3
"""Holds the outline, pins and keep-out of an abstract LEF to a committed pin table."""

import argparse
import sys

from pin_table import COLUMNS, InputError, build_rows


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            row = tuple(line.split(","))
            if len(row) != len(COLUMNS.split(",")) or row[0] not in ("outline", "keepout", "pin"):
                raise InputError("%s line %d is not a table row: %s" % (path, number, line))
            if row in rows:
                raise InputError("%s line %d repeats a row: %s" % (path, number, line))
            rows.append(row)
    if not rows:
        raise InputError("%s holds no rows" % path)
    return rows


def group(row):
    return (row[0], row[4]) if row[0] == "keepout" else (row[0], row[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("lef")
    options = parser.parse_args()

    try:
        reference = read_table(options.reference)
        found = build_rows(options.lef)
    except (InputError, OSError, ValueError) as error:
        print("check_pins: cannot run: %s" % error)
        return 2

    print("pin table %s against %s" % (options.reference, options.lef))
    print("rows compared: %d in the reference, %d in the abstract" % (len(reference), len(found)))

    # differences by pin, keep-out layer and outline
    missing = sorted(set(reference) - set(found))
    extra = sorted(set(found) - set(reference))
    groups = sorted({group(row) for row in missing + extra})
    for key in groups:
        old = [row for row in missing if group(row) == key]
        new = [row for row in extra if group(row) == key]
        print("DIFF %s %s" % key)
        for index in range(max(len(old), len(new))):
            print("  reference %s" % (",".join(old[index]) if index < len(old) else "(none)"))
            print("  found     %s" % (",".join(new[index]) if index < len(new) else "(none)"))

    total = len({group(row) for row in reference + found})
    print("%d of %d pins, keep-out layers and outlines differ (%d reference rows not found, %d found rows"
          " not in the reference)" % (len(groups), total, len(missing), len(extra)))
    print("PASS" if not groups else "FAIL")
    return 1 if groups else 0


if __name__ == "__main__":
    sys.exit(main())
