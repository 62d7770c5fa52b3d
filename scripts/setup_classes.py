#!/usr/bin/env python3
"""Print the setup timing of a layout by path class and unit from the tables of scripts/setup_classes.tcl."""
import argparse
import csv
import os
import sys
from collections import defaultdict

CLASSES = ["macro read", "macro write", "port", "clock gate enable", "scan shift", "fitter", "lanes", "other"]
BINS = [(-60.0, "< -60"), (-40.0, "-60..-40"), (-20.0, "-40..-20"), (0.0, "-20..0")]
ENDPOINT_COLUMNS = ["slack_ps", "start", "end", "start_kind", "end_kind", "class", "unit"]
PARTS = [
    ("launch_edge_ps", "launch edge"),
    ("launch_clock_ps", "launch clock"),
    ("input_delay_ps", "input delay"),
    ("start_cell_ps", "start cell"),
    ("cell_R_ps", "cells R"),
    ("cell_L_ps", "cells L"),
    ("cell_SL_ps", "cells SL"),
    ("wire_ps", "wire"),
    ("arrival_ps", "data arrival"),
    ("capture_edge_ps", "capture edge"),
    ("capture_clock_ps", "capture clock"),
    ("uncertainty_ps", "uncertainty"),
    ("crpr_ps", "crpr"),
    ("setup_ps", "setup"),
    ("output_delay_ps", "output delay"),
    ("required_ps", "data required"),
    ("slack_ps", "slack"),
]
MAKEUP_COLUMNS = ["class", "rank", "slack_ps", "start", "end"] + [key for key, _ in PARTS if key != "slack_ps"] + ["cells", "drive_ps"]
VT_GROUPS = ["logic", "macro", "physical", "register", "latch", "clock gate"]


class TableError(Exception):
    pass


def read_table(path, columns):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    meta = {}
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    body = []
    for number, line in enumerate(lines, 1):
        if line.startswith("# "):
            fields = line[2:].split("\t")
            if len(fields) != 2:
                raise TableError(f"{path}:{number}: cannot read the line {line!r}")
            meta[fields[0]] = fields[1]
        else:
            body.append(line)
    rows = list(csv.reader(body, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows or rows[0] != columns:
        raise TableError(f"{path}: the header is not {' '.join(columns)}")
    table = []
    for number, fields in enumerate(rows[1:], 2):
        if len(fields) != len(columns):
            raise TableError(f"{path}: row {number} has {len(fields)} fields, not {len(columns)}")
        table.append(dict(zip(columns, fields)))
    return meta, table


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        raise TableError(f"{path}: {key} is not a number in {row}")


def read_mode(folder, mode):
    path = os.path.join(folder, f"endpoints_{mode}.tsv")
    meta, endpoints = read_table(path, ENDPOINT_COLUMNS)
    for key in ("corner", "period_ps", "window_ps", "worst_ps"):
        if key not in meta:
            raise TableError(f"{path}: no {key} line")
    for row in endpoints:
        row["slack"] = number(row, "slack_ps", path)
        if row["class"] not in CLASSES:
            raise TableError(f"{path}: unknown class {row['class']!r}")

    path = os.path.join(folder, f"makeup_{mode}.tsv")
    _, makeup = read_table(path, MAKEUP_COLUMNS)
    for row in makeup:
        for key, _ in PARTS:
            row[key] = number(row, key, path)
        row["cells"] = number(row, "cells", path)
        drives = {}
        for item in row["drive_ps"].split():
            name, _, value = item.partition(":")
            try:
                drives[name] = float(value)
            except ValueError:
                raise TableError(f"{path}: cannot read the drive {item!r}")
        row["drives"] = drives

    path = os.path.join(folder, f"vt_{mode}.tsv")
    _, vt = read_table(path, ["group", "vt", "count"])
    counts = {}
    for row in vt:
        counts[(row["group"], row["vt"])] = int(number(row, "count", path))
    return meta, endpoints, makeup, counts


def slack_table(title, groups, order, window):
    labels = [label for _, label in BINS] + ([f"0..{window:g}"] if window > 0 else [])
    width = max([len(title)] + [len(name) for name in order])
    print(f"{title:<{width}} {'endpoints':>9} {'worst':>8}" + "".join(f" {label:>9}" for label in labels))
    for name in order:
        slacks = groups.get(name, [])
        if not slacks:
            print(f"{name:<{width}} {0:9d} {'-':>8}" + "".join(f" {0:9d}" for _ in labels))
            continue
        bins = [0] * len(labels)
        for slack in slacks:
            bins[next((index for index, (top, _) in enumerate(BINS) if slack < top), len(BINS))] += 1
        print(f"{name:<{width}} {len(slacks):9d} {min(slacks):8.2f}" + "".join(f" {count:9d}" for count in bins))


def drive_size(name):
    # x1p5 is 1.5, xp67 is 0.67 and the f of x16f marks a fast variant
    return float(name[1:].rstrip("f").replace("p", "."))


def makeup_table(columns):
    drives = sorted({drive for _, parts in columns for drive in parts["drives"]}, key=drive_size)
    widths = [max(9, len(name)) for name, _ in columns]
    print(f"{'part':<16}" + "".join(f" {name:>{width}}" for (name, _), width in zip(columns, widths)))
    for key, label in PARTS:
        print(f"{label:<16}" + "".join(f" {parts[key]:{width}.2f}" for (_, parts), width in zip(columns, widths)))
    print(f"{'cells':<16}" + "".join(f" {parts['cells']:{width}.1f}" for (_, parts), width in zip(columns, widths)))
    for drive in drives:
        print(f"{'  drive ' + drive:<16}" + "".join(f" {parts['drives'].get(drive, 0.0):{width}.2f}"
                                               for (_, parts), width in zip(columns, widths)))


def average(rows):
    parts = {key: sum(row[key] for row in rows) / len(rows) for key, _ in PARTS}
    parts["cells"] = sum(row["cells"] for row in rows) / len(rows)
    parts["drives"] = defaultdict(float)
    for row in rows:
        for drive, value in row["drives"].items():
            parts["drives"][drive] += value / len(rows)
    return parts


def vt_table(counts):
    print(f"{'instances':<12} {'R':>7} {'L':>7} {'SL':>7} {'total':>7}")
    for group in VT_GROUPS:
        values = [counts.get((group, vt), 0) for vt in ("R", "L", "SL")]
        total = sum(values) + counts.get((group, "-"), 0)
        if group == "macro":
            print(f"{group:<12} {'-':>7} {'-':>7} {'-':>7} {total:7d}")
        else:
            print(f"{group:<12}" + "".join(f" {value:7d}" for value in values) + f" {total:7d}")
    print("logic counts every standard cell that is not physical only, registers, latches and clock gates")
    print("included; physical covers taps, fillers and decaps")


def report(folder, modes):
    tables = {mode: read_mode(folder, mode) for mode in modes}
    vt_counts = {mode: tables[mode][3] for mode in modes}
    for mode in modes:
        meta, endpoints, makeup, _ = tables[mode]
        window = float(meta["window_ps"])
        total = sum(row["slack"] for row in endpoints if row["slack"] < 0)
        print(f"{mode}, {meta['corner']} corner, clk {float(meta['period_ps']):.0f} ps: {len(endpoints)} setup endpoints "
              f"below {window:g} ps, worst slack {float(meta['worst_ps']):.2f} ps, total negative {total:.1f} ps")
        print()
        if not endpoints:
            print("no endpoint lies below the window")
            print()
            continue

        by_class, by_unit = defaultdict(list), defaultdict(list)
        for row in endpoints:
            by_class[row["class"]].append(row["slack"])
            by_unit[row["unit"]].append(row["slack"])
        by_class["all"] = by_unit["all"] = [row["slack"] for row in endpoints]
        slack_table("class", by_class, CLASSES + ["all"], window)
        print()
        units = sorted((name for name in by_unit if name != "all"), key=lambda name: min(by_unit[name]))
        slack_table("unit", by_unit, units + ["all"], window)
        print()

        ranked = defaultdict(list)
        for row in makeup:
            ranked[row["class"]].append(row)
        present = [name for name in CLASSES if ranked[name]]
        print("make-up of the worst path of each class (ps)")
        makeup_table([(name, ranked[name][0]) for name in present])
        print()
        print("make-up averaged over the worst five of each class (ps; paths averaged in parentheses)")
        makeup_table([(f"{name} ({len(ranked[name])})", average(ranked[name])) for name in present])
        print()
        print("worst path of each class")
        for name in present:
            row = ranked[name][0]
            print(f"  {name}: {row['start']} -> {row['end']}")
        print()

    first = modes[0]
    if all(vt_counts[mode] == vt_counts[first] for mode in modes):
        print(f"instances by threshold voltage ({', '.join(modes)} read the same layout)")
        vt_table(vt_counts[first])
    else:
        for mode in modes:
            print(f"instances by threshold voltage, {mode}")
            vt_table(vt_counts[mode])
            print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of the timing sessions")
    parser.add_argument("modes", nargs="+", help="modes to report, such as func bist")
    args = parser.parse_args()
    try:
        report(args.folder, args.modes)
    except (TableError, OSError) as error:
        print(f"setup_classes.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
