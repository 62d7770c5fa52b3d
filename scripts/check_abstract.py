#!/usr/bin/env python3
"""Holds the abstract LEF to the keep-out, the pin sides and the pin layers of the floorplan, and to the
block's own metal: every signal pin open on its layer, every other drawn shape obstructed."""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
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


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def read_spacings(tech_lef):
    """Minimum spacing of each routing layer of the technology LEF, in um."""
    spacings = {}
    layer = routing = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer, routing = words[1], False
            elif words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif routing and layer not in spacings:
                # a plain SPACING, else the first entry of the spacing table
                if words[:1] == ["SPACING"]:
                    spacings[layer] = float(words[1])
                elif words[:2] == ["WIDTH", "0.0"] and len(words) > 2:
                    spacings[layer] = float(words[2])
    if not spacings:
        raise InputError("%s gives no routing layer a spacing" % tech_lef)
    return spacings


def unobstructed_metal(drawn_path, block_size, obstructions, pins, spacings):
    """Pieces of drawn metal that the obstructions leave open, by layer.

    A piece is allowed when it touches a signal pin of its layer and stays within the layer's
    spacing of it, which makes it the pin's own wire inside the clearance that a router needs."""
    def region(rects):
        result = db.Region()
        for rect in rects:
            result.insert(db.Box(*(int(round(value * 1000)) for value in rect)))
        return result

    size, _, drawn = read_abstract(drawn_path)
    if size != block_size:
        raise InputError("%s is %.3f x %.3f um, not the abstract's size" % ((drawn_path,) + size))
    if not set(drawn) & set(spacings):
        raise InputError("%s has no obstruction on a routing layer" % drawn_path)
    pieces = {}
    for layer in sorted(set(drawn) & set(spacings), key=lambda name: (len(name), name)):
        pin_region = region(pins.get(layer, []))
        clearance = pin_region.sized(int(round(spacings[layer] * 1000)))
        left = (region(drawn[layer]) - region(obstructions.get(layer, [])) - pin_region).merged()
        allowed = left.interacting(pin_region).inside(clearance)
        pieces[layer] = (left.count(), [piece.bbox() for piece in (left - allowed).each()])
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--drawn", help="abstract of the same block with every shape as drawn (bloat factor 0)")
    options = parser.parse_args()

    faults = []
    try:
        values, lists = read_settings(options.settings)
        (width, height), pins, obstructions = read_abstract(options.lef)
        spacings = read_spacings(values["tech_lef"])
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

    # pins: none under an obstruction of its own layer
    buried = 0
    signal_shapes = {}
    for name, (use, shapes) in sorted(pins.items()):
        if use != "SIGNAL":
            continue
        for layer, rect in shapes:
            signal_shapes.setdefault(layer, []).append(rect)
            area = sum(overlap(rect, other) for other in obstructions.get(layer, []))
            if area > 0:
                buried += 1
                share = min(1.0, area / ((rect[2] - rect[0]) * (rect[3] - rect[1])))
                faults.append("pin %s lies under the obstructions of %s (%.0f %% of its shape)"
                              % (name, layer, 100 * share))
    print("signal pin shapes under an obstruction of their layer: %d of %d"
          % (buried, sum(len(rects) for rects in signal_shapes.values())))

    # drawn metal: all of it obstructed but the pins and their clearance
    if options.drawn:
        try:
            pieces = unobstructed_metal(options.drawn, (width, height), obstructions, signal_shapes, spacings)
        except (InputError, OSError) as error:
            print("check_abstract: cannot run: %s" % error)
            return 2
        print("drawn metal left open, against %s" % options.drawn)
        for layer, (count, stray) in pieces.items():
            print("  %-3s %5d pieces, %d of them away from a pin's own clearance" % (layer, count, len(stray)))
            for box in stray:
                faults.append("drawn metal on %s from (%.3f, %.3f) to (%.3f, %.3f) um is not obstructed"
                              % (layer, box.left / 1000, box.bottom / 1000, box.right / 1000, box.top / 1000))
    else:
        print("drawn metal not compared (no --drawn)")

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
