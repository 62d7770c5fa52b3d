#!/usr/bin/env python3
"""Holds the abstract LEF to the keep-out, the pin sides and the pin layers of the floorplan."""

import argparse
import fnmatch
import os
import re
import sys

import numpy

from check_floorplan import EDGE_LAYERS, InputError, read_settings, split_patterns

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GRID = 0.006


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if size is None:
        raise InputError("%s has no SIZE" % path)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.S | re.M):
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.S | re.M)
    layer = None
    for line in (block.group(1) if block else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def coverage(rects, box):
    """Share of the box that the rectangles cover, on a grid of GRID um."""
    x0, y0, x1, y1 = box
    columns = int(round((x1 - x0) / GRID))
    rows = int(round((y1 - y0) / GRID))
    covered = numpy.zeros((rows, columns), dtype=bool)
    for left, bottom, right, top in rects:
        left, bottom, right, top = max(left, x0), max(bottom, y0), min(right, x1), min(top, y1)
        if left < right and bottom < top:
            covered[int(round((bottom - y0) / GRID)):int(round((top - y0) / GRID)),
                    int(round((left - x0) / GRID)):int(round((right - x0) / GRID))] = True
    return covered.mean()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    options = parser.parse_args()

    faults = []
    try:
        values, lists = read_settings(options.settings)
        (width, height), pins, obstructions = read_abstract(options.lef)
    except (InputError, OSError) as error:
        print("check_abstract: cannot run: %s" % error)
        return 2

    print("abstract %.3f x %.3f um, %d pins, obstructions on %s"
          % (width, height, len(pins), " ".join(sorted(obstructions, key=lambda name: (len(name), name)))))

    # keep-out: every blocked layer obstructed over the whole square
    size = float(values["keepout_size"])
    keepout = (width - size, height - size, width, height)
    print("keep-out (%.2f, %.2f) to (%.2f, %.2f) um" % keepout)
    for layer in ["M%d" % index for index in range(1, 10)]:
        share = coverage(obstructions.get(layer, []), keepout)
        blocked = layer in lists["keepout_blocked_layers"] or layer == "M1"
        print("  %-3s obstructed %6.2f %%%s" % (layer, 100 * share, "  (must be 100 %)" if blocked else ""))
        if blocked and share < 0.9999:
            faults.append("the keep-out is only %.2f %% obstructed on %s" % (100 * share, layer))

    # pins: each signal port on its group's edge and layers, none in the keep-out
    groups = lists["pin_groups"]
    sides = {}
    for name, (use, shapes) in sorted(pins.items()):
        if use != "SIGNAL":
            continue
        group = None
        for index in range(0, len(groups), 3):
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in split_patterns(groups[index + 2])):
                group = (groups[index], groups[index + 1])
                break
        if group is None:
            faults.append("pin %s belongs to no pin group" % name)
            continue
        if not shapes:
            faults.append("pin %s has no shape" % name)
            continue
        for layer, (x0, y0, x1, y1) in shapes:
            edges = {"left": x0, "right": width - x1, "bottom": y0, "top": height - y1}
            if edges[group[1]] > 1e-6:
                faults.append("pin %s lies %.3f um off the %s edge" % (name, edges[group[1]], group[1]))
            if layer not in lists[EDGE_LAYERS[group[1]]]:
                faults.append("pin %s is on %s, not on %s" % (name, layer, "/".join(lists[EDGE_LAYERS[group[1]]])))
            if x1 > keepout[0] and y1 > keepout[1]:
                faults.append("pin %s lies in the keep-out" % name)
        sides.setdefault((group[1], group[0]), []).append(name)
    for (side, group), names in sorted(sides.items()):
        print("  %-6s %-9s %3d pins" % (side, group, len(names)))
    supplies = sorted(name for name, (use, shapes) in pins.items() if use in ("POWER", "GROUND"))
    print("supply pins: %s" % (", ".join(supplies) or "none"))
    if supplies != ["VDD", "VSS"]:
        faults.append("supply pins are %s, not VDD and VSS" % (supplies or "missing"))

    for fault in faults[:40]:
        print("FAULT " + fault)
    print("%d faults" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
