#!/usr/bin/env python3
"""Writes the outline, pin shapes and keep-out of an abstract LEF as a sorted table."""

import argparse
import hashlib
import os
import sys

DBU = 1000
COLUMNS = "kind,name,direction,use,layer,x0,y0,x1,y1"
KIND_ORDER = {"outline": 0, "keepout": 1, "pin": 2}
NOTES = [
    "columns " + COLUMNS + ", in um",
    "The outline row holds ORIGIN (0 0 where the LEF gives none) in x0 y0 and SIZE in x1 y1.",
    "A pin row is one RECT of a PORT of the pin.",
    "A keepout row is a largest rectangle at the north-east corner of the outline (x = width, y = height)"
    " that the OBS rectangles of its layer cover completely. A layer whose corner is open has no row.",
]


class InputError(Exception):
    pass


def not_understood(where, line):
    return InputError("%s not understood: %s" % (where, line.strip()))


def to_dbu(text, where):
    try:
        value = float(text) * DBU
    except ValueError:
        raise InputError("%s: %s is not a number" % (where, text))
    if abs(value - round(value)) > 1e-6:
        raise InputError("%s: %s is off the 0.001 um grid" % (where, text))
    return int(round(value))


def to_um(value):
    return "%.3f" % (value / DBU)


def read_macro(path):
    """The macro's name, origin, size, pin shapes and obstructions, all in database units."""
    with open(path) as handle:
        lines = handle.read().splitlines()

    macro = None
    origin = (0, 0)
    size = None
    pins = []
    obstructions = {}
    state = "outside"
    pin = layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        where = "%s line %d" % (path, number)
        if state == "outside":
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro, state = words[1], "macro"
            continue
        if not words or words[0].startswith("#"):
            continue
        statement = words[-1] == ";"
        if statement:
            words = words[:-1]

        if state == "macro":
            if statement and words[0] in ("FOREIGN", "CLASS"):
                pass
            elif statement and words[0] == "ORIGIN" and len(words) == 3:
                origin = (to_dbu(words[1], where), to_dbu(words[2], where))
            elif statement and words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (to_dbu(words[1], where), to_dbu(words[3], where))
            elif not statement and words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "", "use": "", "shapes": []}
                state = "pin"
            elif not statement and words == ["OBS"]:
                state, layer = "obs", None
            elif not statement and words == ["END", macro]:
                state = "done"
            else:
                raise not_understood(where, line)
        elif state == "pin":
            if statement and words[0] == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
            elif statement and words[0] == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif not statement and words == ["PORT"]:
                state, layer = "port", None
            elif not statement and words == ["END", pin["name"]]:
                pins.append(pin)
                state = "macro"
            else:
                raise not_understood(where, line)
        elif state in ("port", "obs"):
            if statement and words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif statement and words[0] == "RECT" and len(words) == 5 and layer is not None:
                x0, y0, x1, y1 = (to_dbu(value, where) for value in words[1:])
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if state == "port":
                    pin["shapes"].append((layer, rect))
                else:
                    obstructions.setdefault(layer, []).append(rect)
            elif not statement and words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                raise not_understood(where, line)
        elif words != ["END", "LIBRARY"]:
            raise not_understood(where, line)

    if macro is None:
        raise InputError("%s holds no MACRO" % path)
    if state != "done":
        raise InputError("%s ends inside MACRO %s" % (path, macro))
    if size is None:
        raise InputError("%s: MACRO %s has no SIZE" % (path, macro))
    names = [pin["name"] for pin in pins]
    if len(set(names)) != len(names):
        raise InputError("%s repeats a pin name" % path)
    return macro, origin, size, pins, obstructions


def corner_rectangles(rects, width, height):
    """Maximal rectangles with their upper right corner at (width, height) that the rects cover."""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2]) if x < width} | {width}, reverse=True)
    found = []
    bottom = None
    for right, left in zip(edges, edges[1:]):
        # covered height of this column, going down from the top edge
        spans = sorted(((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right),
                       key=lambda span: -span[1])
        low = height
        for y0, y1 in spans:
            if y1 >= low:
                low = min(low, y0)
        bottom = low if bottom is None else max(bottom, low)
        if bottom >= height:
            break
        if found and found[-1][1] == bottom:
            found[-1] = (left, bottom)
        else:
            found.append((left, bottom))
    return [(left, bottom, width, height) for left, bottom in found]


def build_rows(path):
    macro, origin, size, pins, obstructions = read_macro(path)
    rows = [("outline", macro, "", "", "", origin[0], origin[1], size[0], size[1])]
    for layer, rects in obstructions.items():
        for rect in corner_rectangles(rects, *size):
            rows.append(("keepout", "", "", "", layer) + rect)
    for pin in pins:
        if not pin["shapes"]:
            raise InputError("%s: pin %s has no shape" % (path, pin["name"]))
        for layer, rect in pin["shapes"]:
            rows.append(("pin", pin["name"], pin["direction"], pin["use"], layer) + rect)
    rows = sorted(set(rows), key=lambda row: (KIND_ORDER[row[0]], row[1], row[4], row[5:]))
    return [row[:5] + tuple(to_um(value) for value in row[5:]) for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("-o", "--output", help="default: standard output")
    parser.add_argument("--source", default="", help="what the abstract is, for the first comment line")
    options = parser.parse_args()

    try:
        rows = build_rows(options.lef)
        with open(options.lef, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except (InputError, OSError, ValueError) as error:
        print("pin_table: %s" % error, file=sys.stderr)
        return 2

    command = " ".join(["python3", "scripts/" + os.path.basename(sys.argv[0])] +
                       [argument if argument and " " not in argument else '"%s"' % argument
                        for argument in sys.argv[1:]])
    lines = ["# " + (options.source or options.lef), "# written by: " + command,
             "# sha256 of the abstract: " + digest]
    lines += ["# " + note for note in NOTES]
    lines += [",".join(row) for row in rows]
    text = "\n".join(lines) + "\n"
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
