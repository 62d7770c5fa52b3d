#!/usr/bin/env python3
"""Draws the final layout's macros and cells with the spare groups and revision cells marked."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from check_floorplan import InputError, Layout, component_box, read_lef_sizes, read_settings, section, statements, \
    wire_boxes

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PAPER = 0xffffff
INK = 0x202020
STYLES = [
    ("die", INK, False, 1),
    ("macros", 0x9aa5b1, True, 1),
    ("cells", 0xcfd8e3, True, 1),
    ("spares", 0xe0a800, True, 1),
    ("spare marks", 0xe0a800, False, 2),
    ("revision", 0xd01c1c, True, 1),
    ("revision marks", 0xd01c1c, False, 2),
]
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REVISION = re.compile(r"\.revision\\?\[\d+\\?\]\.u_bit\.u_(high|low)$")
# spare groups and revision pairs are a few um across, so each gets a ring this much wider
MARK_UM = 2.0
NET_STYLE = ("marked nets", 0x0033ff, True, 2)


def read_wire_widths(path):
    """Returns the default width of each routing layer of the technology LEF, um."""
    widths = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) == 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer is not None and len(words) >= 3 and words[0] == "WIDTH" and words[2] == ";":
                widths.setdefault(layer, float(words[1]))
    return widths


def net_wires(path, wanted):
    """Returns the routed segments of the wanted nets, by the net names without escapes."""
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    wires = {}
    for chunk in statements(section(text, "NETS")):
        name = chunk.split()[0].replace("\\", "")
        if name in wanted:
            wires[name] = wire_boxes(chunk, dbu)
    return wires


def parse_window(text):
    try:
        x0, y0, x1, y1 = (float(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError("give the window as x0,y0,x1,y1 in um")
    if x1 <= x0 or y1 <= y0:
        raise argparse.ArgumentTypeError("the window's second corner must lie above and right of the first")
    return x0, y0, x1, y1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build", "layout", "6_final.def"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--mark-nets", metavar="FILE", help="nets to draw over the picture, one name a line")
    parser.add_argument("--window", type=parse_window, metavar="x0,y0,x1,y1",
                        help="close-up of this window (um), written next to --out with _window in its name")
    args = parser.parse_args()

    try:
        values, lists = read_settings(args.settings)
        sizes = read_lef_sizes([values["tech_lef"]] + lists["cell_lefs"] + lists["macro_lefs"])
        layout = Layout(args.def_file)
        marked = {}
        if args.mark_nets:
            if not os.path.exists(args.mark_nets):
                raise InputError("net list %s is missing" % args.mark_nets)
            with open(args.mark_nets) as handle:
                wanted = {line.strip().replace("\\", "") for line in handle if line.strip()}
            if not wanted:
                raise InputError("net list %s names no net" % args.mark_nets)
            marked = net_wires(args.def_file, wanted)
            absent = sorted(wanted - set(marked))
            if absent:
                raise InputError("%d nets of %s are not in the layout, such as %s" % (len(absent), args.mark_nets, absent[0]))
            widths = read_wire_widths(values["tech_lef"])
    except InputError as error:
        print("layout_picture: %s" % error, file=sys.stderr)
        return 2

    styles = STYLES + ([NET_STYLE] if marked else [])
    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("picture")
    layers = {name: picture.layer(number + 1, 0) for number, (name, *_rest) in enumerate(styles)}

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1).to_itype(picture.dbu)

    x0, y0, x1, y1 = layout.die
    top.shapes(layers["die"]).insert(box(x0, y0, x1, y1))
    groups = {}
    revision = []
    for name, entry in layout.components.items():
        if not entry["placed"] or FILL.match(entry["cell"]):
            continue
        if entry["cell"] not in sizes:
            print("layout_picture: no LEF size for %s" % entry["cell"], file=sys.stderr)
            return 2
        cell = component_box(entry, sizes)
        if entry["cell"].startswith("fakeram"):
            top.shapes(layers["macros"]).insert(box(*cell))
        elif name.startswith("spare_"):
            top.shapes(layers["spares"]).insert(box(*cell))
            group = name.split("_")[1] + "_" + name.split("_")[2]
            groups.setdefault(group, []).append(cell)
        elif REVISION.search(name):
            top.shapes(layers["revision"]).insert(box(*cell))
            revision.append(cell)
        else:
            top.shapes(layers["cells"]).insert(box(*cell))
    for cells in groups.values():
        top.shapes(layers["spare marks"]).insert(box(min(c[0] for c in cells) - MARK_UM, min(c[1] for c in cells) - MARK_UM,
                                                      max(c[2] for c in cells) + MARK_UM, max(c[3] for c in cells) + MARK_UM))
    for cell in revision:
        top.shapes(layers["revision marks"]).insert(box(cell[0] - MARK_UM, cell[1] - MARK_UM,
                                                         cell[2] + MARK_UM, cell[3] + MARK_UM))
    if not groups or len(revision) != 24:
        print("layout_picture: %d spare groups and %d revision cells found" % (len(groups), len(revision)),
              file=sys.stderr)
        return 1

    # marked nets at their layer's wire width; a via or patch point gets a square of that width
    segments = 0
    for name, wires in sorted(marked.items()):
        for layer, wx0, wy0, wx1, wy1 in wires:
            half = widths.get(layer, 0.02) / 2
            top.shapes(layers["marked nets"]).insert(box(wx0 - half, wy0 - half, wx1 + half, wy1 + half))
            segments += 1
    unrouted = sorted(name for name, wires in marked.items() if not wires)

    view = lay.LayoutView()
    view.set_config("background-color", "#%06x" % PAPER)
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    for number, (name, colour, fill, width) in enumerate(styles):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (number + 1, index + 1)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    frame = db.DBox(x0 - 2, y0 - 2, x1 + 2, y1 + 2)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, frame, False)
    print("wrote %s (%d x %d px): %d spare groups, %d revision cells" % (args.out, args.width, height,
                                                                          len(groups), len(revision)))
    if marked:
        print("marked %d nets with %d wire segments and vias%s" % (
            len(marked), segments, ", %d without routing such as %s" % (len(unrouted), unrouted[0]) if unrouted else ""))

    if args.window:
        window = db.DBox(*args.window)
        if not window.overlaps(db.DBox(x0, y0, x1, y1)):
            print("layout_picture: window %s lies outside the die" % window, file=sys.stderr)
            return 2
        stem, extension = os.path.splitext(args.out)
        close_up = stem + "_window" + (extension or ".png")
        height = round(args.width * window.height() / window.width())
        view.save_image_with_options(close_up, args.width, height, 0, 1, 0, window, False)
        print("wrote %s (%d x %d px): window (%g, %g) to (%g, %g) um" % ((close_up, args.width, height) + args.window))
    return 0


if __name__ == "__main__":
    sys.exit(main())
