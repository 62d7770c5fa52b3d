#!/usr/bin/env python3
"""Opens the signal pins of the merged abstract LEF, so that a router reaches each across the die edge.

The merged abstract is written with the default bloat factor and the drawn one with factor 0, both from
the same database."""

import argparse
import os
import re
import sys

import klayout.db as db

from check_floorplan import InputError, read_settings

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DBU = 1000
# Within this distance of a signal pin its layer keeps the drawn shapes instead of the merged ones.
# Merged obstructions are wide metal, which asks 0.072 um of a wire beside it, so they shut the pin's
# track. The router's pin access reached every pin with any halo from 0.1 um up.
HALO_UM = 1.0


def to_dbu(text):
    return int(round(float(text) * DBU))


def to_um(value):
    return "%.11g" % (value / DBU)


def read_spacings(tech_lef):
    spacings = {}
    layer = routing = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer, routing = words[1], False
            elif words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif words[:1] == ["SPACING"] and routing and layer not in spacings:
                spacings[layer] = to_dbu(words[1])
    return spacings


def obstruction_block(text, path):
    block = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.S | re.M)
    if block is None:
        raise InputError("%s has no OBS" % path)
    return block


def layer_groups(body):
    """The OBS body as (layer, lines) in the order written."""
    groups = []
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            groups.append((words[1], []))
        elif groups:
            groups[-1][1].append(line)
    return groups


def rect_region(lines):
    region = db.Region()
    for line in lines:
        words = line.split()
        if words[:1] == ["RECT"]:
            region.insert(db.Box(*(to_dbu(value) for value in words[1:5])))
    return region


def signal_pins(text):
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.S | re.M):
        if "USE SIGNAL" not in body:
            continue
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(layer, db.Region()).insert(db.Box(*(to_dbu(value) for value in words[1:5])))
    return pins


def rect_lines(region):
    lines = []
    for polygon in region.each():
        for piece in [polygon] if polygon.is_box() else polygon.decompose_trapezoids():
            box = piece.bbox()
            lines.append("     RECT  %s %s %s %s ;" % tuple(to_um(value) for value in
                                                           (box.left, box.bottom, box.right, box.top)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("merged")
    parser.add_argument("drawn")
    parser.add_argument("output")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--halo", type=float, default=HALO_UM, help="um, default %(default)s")
    options = parser.parse_args()
    halo = to_dbu(options.halo)

    try:
        values, _ = read_settings(options.settings)
        spacings = read_spacings(values["tech_lef"])
        with open(options.merged) as handle:
            text = handle.read()
        with open(options.drawn) as handle:
            drawn_text = handle.read()
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
        drawn_size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", drawn_text, re.M)
        if size is None or drawn_size is None or size.groups() != drawn_size.groups():
            raise InputError("%s and %s differ in size or lack one" % (options.merged, options.drawn))
        block = obstruction_block(text, options.merged)
        drawn = dict(layer_groups(obstruction_block(drawn_text, options.drawn).group(1)))
        pins = signal_pins(text)
        unknown = sorted(set(pins) - set(spacings))
        if unknown:
            raise InputError("pins on %s, which the technology LEF gives no spacing" % " ".join(unknown))
    except (InputError, OSError) as error:
        sys.exit("abstract_pins: %s" % error)

    die = db.Region(db.Box(0, 0, to_dbu(size.group(1)), to_dbu(size.group(2))))
    body = []
    for layer, lines in layer_groups(block.group(1)):
        body.append("    LAYER %s ;" % layer)
        if layer not in pins:
            body.extend(lines)
            continue

        # drawn shapes near the pins, less one spacing around each pin
        near = (pins[layer].sized(halo) & die).merged()
        window = (pins[layer].sized(spacings[layer]) & die).merged()
        region = (rect_region(lines) - near) + (rect_region(drawn.get(layer, [])) & near)
        region = (region - window).merged()
        opened = rect_lines(region)
        body.extend(opened)
        print("%-3s %3d pins opened, %d obstruction rectangles (%d before), clearance %s um, halo %s um"
              % (layer, pins[layer].count(), len(opened), len(lines), to_um(spacings[layer]), to_um(halo)))

    with open(options.output, "w") as handle:
        handle.write(text[:block.start(1)] + "\n".join(body) + "\n" + text[block.end(1):])


if __name__ == "__main__":
    main()
