#!/usr/bin/env python3
"""Sign-off power outside the macros by class, by unit and by clock tree level."""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

from cell_classes import read_layout

MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_2048x39")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC_DFF)")
COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = [("sequential", "sequential_power_mw"), ("clock network", "clock_power_mw"),
           ("combinational", "combinational_power_mw")]
SRAM_WRAPPER = re.compile(r"^(u_ctu_ram_\d+|u_region_ram_\d+|u_plan_ram)$")
TOP_ROWS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|macro_clock_)|_root_delay|^(clk|reg_clk|tck)_root$")),
    ("hold cells", re.compile(r"^(hold\d+|hold_top_\d+)$")),
    ("port delay cells", re.compile(r"^port_(delay|hold)_\d+$")),
    ("setup repair", re.compile(r"^(rebuffer|split|remap|load_slew|gate_clone|clone)")),
    ("spare", re.compile(r"^spare_")),
    ("fill and taps", re.compile(r"^(FILLER_|TAP_|PHY_EDGE_)")),
]
TREE_FIELDS = ["instance", "master", "clock", "level", "kind"]
CLASS_TOLERANCE_MW = 0.05
SUM_TOLERANCE_MW = 0.01


class InputError(Exception):
    pass


def read_power(path):
    rows = {}
    with open(path, newline="") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell"] + COLUMNS:
            raise InputError("%s:1: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise InputError("%s:%d: cannot read the line '%s'" % (path, number, line.strip()[:80]))
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError("%s:%d: cannot read the line '%s'" % (path, number, line.strip()[:80]))
            if fields[0] in rows:
                raise InputError("%s:%d: %s is listed twice" % (path, number, fields[0]))
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise InputError("%s lists no instance" % path)
    return rows


def read_report(tsv_path):
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(tsv_path))), "report.json")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError("cannot read the sign-off figures in %s: %s" % (path, error))
    names = ["power_mw", "macro_power_mw"] + [figure for _, figure in CLASSES]
    missing = [name for name in names if name not in figures]
    if missing:
        raise InputError("%s lacks %s" % (path, ", ".join(missing)))
    return path, figures


def read_tree(path):
    levels = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != TREE_FIELDS:
            raise InputError("%s:1: unexpected header %s" % (path, header))
        for number, fields in enumerate(reader, 2):
            if len(fields) != 5 or not fields[3].isdigit():
                raise InputError("%s:%d: cannot read the row %s" % (path, number, fields))
            levels[fields[0]] = (fields[2], int(fields[3]), fields[4])
    if not levels:
        raise InputError("%s lists no clock cell" % path)
    return levels


def unit_of(name):
    if "." in name:
        top = name.split(".")[0]
        return "sram wrappers" if SRAM_WRAPPER.match(top) else top
    for label, pattern in TOP_ROWS:
        if pattern.search(name):
            return label
    return "other top-level"


def wrapper_of(name):
    top = name.split(".")[0]
    return top if "." in name and SRAM_WRAPPER.match(top) else None


class Sum:
    def __init__(self):
        self.cells = 0
        self.values = [0.0] * 4
        self.clock = 0.0

    def add(self, values, clock=False):
        self.cells += 1
        self.values = [total + value for total, value in zip(self.values, values)]
        if clock:
            self.clock += values[3]

    def mw(self, index=3):
        return self.values[index] * 1e3


def layout(label, tsv, def_path, tree_path):
    power = read_power(tsv)
    report_path, figures = read_report(tsv)
    try:
        components, clock_drivers, driving = read_layout(def_path)
    except (OSError, ValueError) as error:
        raise InputError(str(error))
    components = {name.replace("\\", ""): master for name, master in components.items()}
    clock_drivers = {name.replace("\\", "") for name in clock_drivers}
    # a spare cell that a metal-only change connected is logic (design review DR-40)
    used_spares = {name.replace("\\", "") for name in driving}

    # the table and the DEF must be of one layout
    only_power = sorted(set(power) - set(components))
    only_def = sorted(set(components) - set(power))
    if only_power or only_def:
        raise InputError("%s and %s differ: %d instances only in the power table (%s), %d only in the DEF (%s)" % (
            tsv, def_path, len(only_power), " ".join(only_power[:3]), len(only_def), " ".join(only_def[:3])))
    changed = [name for name, (master, _) in power.items() if components[name] != master]
    if changed:
        raise InputError("%d instances have another cell in %s than in %s, first %s" % (
            len(changed), def_path, tsv, changed[0]))

    classes = defaultdict(Sum)
    units = defaultdict(Sum)
    wrappers = defaultdict(Sum)
    macros = Sum()
    for name, (master, values) in power.items():
        if master in MACROS:
            macros.add(values)
            continue
        # the groups of sign-off's power report: a cell with a clock on an output is clock network,
        # then every register and latch is sequential
        if name in clock_drivers:
            group = "clock network"
        elif SEQUENTIAL.match(master):
            group = "sequential"
        else:
            group = "combinational"
        classes[group].add(values)
        unit = "used spares" if name in used_spares else unit_of(name)
        units[unit].add(values, group == "clock network")
        if wrapper_of(name):
            wrappers[wrapper_of(name)].add(values, group == "clock network")

    levels = defaultdict(Sum)
    if tree_path:
        tree = read_tree(tree_path)
        missing = sorted(set(tree) - set(power))
        if missing:
            raise InputError("%d cells of %s are not in %s, first %s" % (len(missing), tree_path, tsv, missing[0]))
        for name, key in tree.items():
            levels[key].add(power[name][1])
    return {"label": label, "tsv": tsv, "def": def_path, "report": report_path, "figures": figures,
            "classes": classes, "units": units, "wrappers": wrappers, "macros": macros, "levels": levels}


def row(name, item, width=18):
    return "%-*s %7d %9.3f %9.3f %9.3f %9.3f" % (width, name, item.cells, *[value * 1e3 for value in item.values])


def print_layout(data):
    figures = data["figures"]
    outside = figures["power_mw"] - figures["macro_power_mw"]
    print("%s: %s, %s" % (data["label"], data["tsv"], data["def"]))
    print("sign-off power %.3f mW, macros %.3f mW (Liberty %.3f mW, the rest macro_mw), outside the macros %.3f mW" % (
        figures["power_mw"], figures["macro_power_mw"], data["macros"].mw(), outside))
    print()

    failures = []
    print("%-18s %7s %9s %9s %9s %9s %9s %9s" % ("class (mW)", "cells", "internal", "switching", "leakage", "total",
                                                "sign-off", "change"))
    all_cells = Sum()
    for name, figure in CLASSES:
        item = data["classes"][name]
        difference = item.mw() - figures[figure]
        print(row(name, item) + " %9.3f %+9.3f" % (figures[figure], difference))
        if abs(difference) > CLASS_TOLERANCE_MW:
            failures.append("%s differs from sign-off's %s by %+.3f mW" % (name, figure, difference))
        all_cells.cells += item.cells
        all_cells.values = [total + value for total, value in zip(all_cells.values, item.values)]
    difference = all_cells.mw() - outside
    print(row("all", all_cells) + " %9.3f %+9.3f" % (outside, difference))
    if abs(difference) > SUM_TOLERANCE_MW:
        failures.append("the classes add up to %.3f mW against %.3f mW outside the macros" % (all_cells.mw(), outside))
    print()

    print("%-18s %7s %9s %9s %9s %9s %9s" % ("unit (mW)", "cells", "internal", "switching", "leakage", "total",
                                           "of it clock"))
    ordered = sorted(data["units"].items(), key=lambda item: (item[0] in dict(TOP_ROWS) or item[0] == "other top-level",
                                                              -item[1].values[3]))
    for name, item in ordered:
        print(row(name, item) + " %9.3f" % (item.clock * 1e3))
        if name == "sram wrappers":
            for wrapper, part in sorted(data["wrappers"].items()):
                print(row("  " + wrapper, part) + " %9.3f" % (part.clock * 1e3))
    print()

    if data["levels"]:
        print("%-22s %-11s %7s %9s %9s %9s %9s" % ("clock tree level (mW)", "kind", "cells", "internal", "switching",
                                                   "leakage", "total"))
        for (clock, level, kind), item in sorted(data["levels"].items()):
            print("%-22s %-11s %7d %9.3f %9.3f %9.3f %9.3f" % ("%s %d" % (clock, level), kind, item.cells,
                                                               *[value * 1e3 for value in item.values]))
        tree = Sum()
        for item in data["levels"].values():
            tree.cells += item.cells
            tree.values = [total + value for total, value in zip(tree.values, item.values)]
        print("%-22s %-11s %7d %9.3f %9.3f %9.3f %9.3f" % ("all levels", "", tree.cells,
                                                           *[value * 1e3 for value in tree.values]))
        print()
    return failures


def print_comparison(layouts):
    first, second = layouts
    labels = (first["label"], second["label"])
    print("total power (mW)   %10s %10s %10s" % (*labels, "change"))
    for name, _ in CLASSES:
        old, new = first["classes"][name].mw(), second["classes"][name].mw()
        print("%-18s %10.3f %10.3f %+10.3f" % (name, old, new, new - old))
    names = sorted(set(first["units"]) | set(second["units"]))
    for name in names:
        old, new = first["units"][name].mw(), second["units"][name].mw()
        print("%-18s %10.3f %10.3f %+10.3f" % (name, old, new, new - old))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", metavar="LABEL=TSV,DEF",
                        help="sign-off power/instances.tsv and the final DEF of a layout; two are compared")
    parser.add_argument("--levels", action="append", default=[], metavar="LABEL=TREE",
                        help="clock tree cells by level (scripts/clock_levels.tcl) of a layout")
    args = parser.parse_args()
    if len(args.layouts) > 2:
        parser.error("give one or two layouts")

    trees = {}
    for item in args.levels:
        label, _, path = item.partition("=")
        if not path:
            parser.error("give each tree as LABEL=TREE")
        trees[label] = path
    layouts = []
    try:
        for item in args.layouts:
            label, _, paths = item.partition("=")
            tsv, _, def_path = paths.partition(",")
            if not tsv or not def_path:
                parser.error("give each layout as LABEL=TSV,DEF")
            layouts.append(layout(label, tsv, def_path, trees.pop(label, None)))
        if trees:
            raise InputError("no layout is labelled %s" % ", ".join(trees))
    except (OSError, InputError) as error:
        print("power_classes: %s" % error, file=sys.stderr)
        return 2

    failures = []
    for data in layouts:
        failures += ["%s: %s" % (data["label"], text) for text in print_layout(data)]
    if len(layouts) == 2:
        print_comparison(layouts)
    for text in failures:
        print("power_classes: %s" % text, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
