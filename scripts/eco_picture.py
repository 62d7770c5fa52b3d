#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

from check_floorplan import InputError, read_settings

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROTATED = {"E", "W", "FE", "FW"}

# added cells, rerouted wires and removed cells of each change, in the order given
PALETTE = [
    {"added": 0xE69F00, "wires": 0x56B4E9, "removed": 0x000000},
    {"added": 0x009E73, "wires": 0xCC79A7, "removed": 0xD55E00},
]
# earlier changes are drawn this much closer to white, so that the last one stands out
FADE = 0.6
PAPER = 0xFFFFFF
INK = 0x202020
CELLS = 0xDDDDDD
MACROS = 0xB8B8B8

# the view's text font is a bitmap of fixed size, so the legend is laid out in pixels
LINE_PX = 18
CHARACTER_PX = 8
MARGIN_PX = 12
# a zoomed view for each group of at least five of the last change's cells, three at most
ZOOM_REACH_UM = 5.0
ZOOM_CELLS = 5
ZOOM_COUNT = 3
ZOOM_MARGIN_UM = 3.0
ZOOM_MIN_UM = 20.0
UNIT_SQUARE_UM = 10.0


def read_lef(paths):
    """Sizes and classes of the masters, and the default width of each routing layer."""
    masters = {}
    widths = {}
    for path in paths:
        if not os.path.exists(path):
            raise InputError("LEF %s is missing" % path)
        kind = name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "LAYER") and len(words) == 2:
                    kind, name = words
                    if kind == "MACRO":
                        masters[name] = {"size": (0.0, 0.0), "class": ""}
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = name = None
                elif kind == "MACRO" and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif kind == "MACRO" and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif kind == "LAYER" and words[0] == "WIDTH" and len(words) == 3 and name not in widths:
                    widths[name] = float(words[1])
    return masters, widths


class Design:
    def __init__(self, path):
        if not os.path.exists(path):
            raise InputError("DEF %s is missing" % path)
        self.path = path
        self.units = None
        self.die = None
        self.cells = {}
        self.wiring = {}
        section = None
        words = []
        with open(path) as handle:
            for line in handle:
                if section is None:
                    head = line.split()
                    if not head:
                        continue
                    if head[0] == "UNITS":
                        self.units = int(head[3])
                    elif head[0] == "DIEAREA":
                        self.die = db.Box(int(head[2]), int(head[3]), int(head[6]), int(head[7]))
                    elif head[0] in ("COMPONENTS", "NETS"):
                        section = head[0]
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                words.extend(line.split())
                if words and words[-1] == ";":
                    if section == "COMPONENTS":
                        self.read_component(words)
                    else:
                        self.read_net(words)
                    words = []
        if self.units is None or self.die is None:
            raise InputError("DEF %s has no units or die area" % path)

    def read_component(self, words):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                self.cells[words[1]] = (words[2], x, y, words[index + 5])
                return

    def read_net(self, words):
        # A net's wiring is kept as its sorted statements, so that two layouts compare by
        # content and not by the order in which the writer put the segments.
        statements = []
        inside = False
        current = []
        for index, word in enumerate(words[2:], 2):
            if word == "+" and words[index + 1] in WIRING:
                inside = True
            elif word == "+" and words[index + 1] not in ("SHAPE", "MASK"):
                inside = False
            elif inside and word in WIRING | {"NEW", ";"}:
                if current:
                    statements.append(" ".join(current))
                current = []
            elif inside:
                current.append(word)
        if current:
            statements.append(" ".join(current))
        if statements:
            self.wiring[words[1]] = tuple(sorted(statements))


class Change:
    def __init__(self, start, final, label, spacers):
        if start.units != final.units:
            raise InputError("%s and %s have different units" % (start.path, final.path))
        self.start = start
        self.final = final
        self.label = label
        before = {name: cell for name, cell in start.cells.items() if cell[0] not in spacers}
        after = {name: cell for name, cell in final.cells.items() if cell[0] not in spacers}
        self.added = sorted(name for name in after if name not in before)
        self.removed = sorted(name for name in before if name not in after)
        kept = [name for name in after if name in before]
        self.resized = sorted(name for name in kept if before[name][0] != after[name][0])
        self.moved = sorted(name for name in kept if before[name][1:] != after[name][1:])
        # a new or removed net counts as rerouted, as the sign-off's frozen check counts it
        names = set(start.wiring) | set(final.wiring)
        self.rerouted = sorted(name for name in names if start.wiring.get(name) != final.wiring.get(name))
        self.rewired = sum(1 for name in self.rerouted if name in start.wiring and name in final.wiring)
        self.new_nets = sum(1 for name in self.rerouted if name not in start.wiring)
        self.gone_nets = sum(1 for name in self.rerouted if name not in final.wiring)

    def summary(self):
        return ("%s: %d cells added, %d removed, %d moved, %d resized; %s nets rerouted "
                "(%d with other wires, %d new, %d removed)" % (
                    self.label, len(self.added), len(self.removed), len(self.moved), len(self.resized),
                    format(len(self.rerouted), ","), self.rewired, self.new_nets, self.gone_nets))


def colours_of(number, count):
    colours = dict(PALETTE[number])
    if number < count - 1:
        for style, colour in colours.items():
            channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
            channels = [round(channel + (0xFF - channel) * FADE) for channel in channels]
            colours[style] = (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return colours


def cell_box(cell, masters, units):
    master, x, y, orient = cell
    width, height = (round(size * units) for size in masters[master]["size"])
    if orient in ROTATED:
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def wire_shapes(statement, widths, units):
    words = statement.split()
    width = round(widths.get(words[0], 0.02) * units)
    points = []
    shapes = []
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = points[-1].x if values[0] == "*" else int(values[0])
            y = points[-1].y if values[1] == "*" else int(values[1])
            points.append(db.Point(x, y))
            index = end + 1
        elif word == "RECT" and points:
            end = words.index(")", index)
            left, bottom, right, top = (int(value) for value in words[index + 2:end])
            base = points[-1]
            shapes.append(db.Box(base.x + left, base.y + bottom, base.x + right, base.y + top))
            index = end + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        else:
            index += 1
    if len(points) > 1:
        shapes.append(db.Path(points, width, width // 2, width // 2))
    return shapes


def centred_text(text, point):
    shape = db.Text(text, db.Trans(point))
    shape.halign = db.HAlign.HAlignCenter
    shape.valign = db.VAlign.VAlignCenter
    return shape


def zoom_areas(boxes, die, units):
    """Groups of cells that lie within reach of each other, largest first, as the areas to zoom on."""
    reach = round(ZOOM_REACH_UM * units)
    group = list(range(len(boxes)))

    def root(index):
        while group[index] != index:
            group[index] = group[group[index]]
            index = group[index]
        return index

    for first, box in enumerate(boxes):
        near = box.enlarged(reach, reach)
        for second in range(first + 1, len(boxes)):
            if near.overlaps(boxes[second]):
                group[root(second)] = root(first)
    members = defaultdict(list)
    for index, box in enumerate(boxes):
        members[root(index)].append(box)
    areas = []
    margin = round(ZOOM_MARGIN_UM * units)
    least = round(ZOOM_MIN_UM * units)
    for cells in sorted(members.values(), key=len, reverse=True)[:ZOOM_COUNT]:
        if len(cells) < ZOOM_CELLS:
            break
        area = db.Box()
        for box in cells:
            area += box
        area = area.enlarged(margin, margin)
        area = area.enlarged(max(0, least - area.width()) // 2, max(0, least - area.height()) // 2)
        areas.append(area & die)
    return areas


def zoom_path(path, number):
    if number == 1:
        return path
    stem, extension = os.path.splitext(path)
    return "%s_%d%s" % (stem, number, extension)


class Picture:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("picture")
        self.layers = {}
        self.styles = []

    def layer(self, key, colour, fill=True, width=1, view=None):
        """Shapes of a layer that is drawn above those made before it, in the given view alone
        or in every view."""
        if (view, key) not in self.layers:
            self.layers[(view, key)] = self.layout.layer(len(self.layers) + 1, 0)
            self.styles.append((len(self.layers), colour, fill, width, view))
        return self.top.shapes(self.layers[(view, key)])

    def legend(self, view, changes, origin, scale, lines):
        """Writes a row of swatches for each change and the lines below them; returns the bottom."""
        step = round(LINE_PX * scale)
        swatch = round(10 * scale)
        text = self.layer("text", INK, view=view)
        x, y = origin.x, origin.y
        rows = []
        for change in changes:
            rows.append([
                ("added", True, "%d cells added" % len(change.added)),
                ("wires", True, "%s nets rerouted" % format(len(change.rerouted), ",")),
                ("removed", False, "%d cells removed (old outlines)" % len(change.removed)),
            ])
        # columns as wide as their longest entry, so that the swatches line up
        starts = [max(len(change.label) for change in changes) + 2]
        for column in range(2):
            starts.append(starts[-1] + max(len(row[column][2]) for row in rows) + 6)
        for number, (change, row) in enumerate(zip(changes, rows)):
            text.insert(db.Text(change.label, db.Trans(db.Point(x, y))))
            for start, (style, filled, words) in zip(starts, row):
                column = x + round(start * CHARACTER_PX * scale)
                colour = colours_of(number, len(changes))[style]
                shapes = self.layer((style, number), colour, fill=filled, width=2, view=view)
                # the font draws a little above the text's origin
                bottom = y + round(4 * scale)
                if style == "wires":
                    middle = bottom + swatch // 2
                    shapes.insert(db.Box(column, middle - round(scale), column + swatch, middle + round(scale)))
                else:
                    shapes.insert(db.Box(column, bottom, column + swatch, bottom + swatch))
                text.insert(db.Text(words, db.Trans(db.Point(column + 2 * swatch, y))))
            y -= step
        for words in lines:
            text.insert(db.Text(words, db.Trans(db.Point(x, y))))
            y -= step
        return y + step - swatch


def draw_layout(picture, final, masters, spacers):
    """Macros and standard cells of the final layout, fill left out, with their units' names."""
    units = final.units
    picture.layer("die", INK, fill=False).insert(final.die)
    labels = []
    places = defaultdict(list)
    for name, cell in final.cells.items():
        if cell[0] in spacers:
            continue
        box = cell_box(cell, masters, units)
        if masters[cell[0]]["class"].startswith("BLOCK"):
            picture.layer("macros", MACROS).insert(box)
            labels.append(centred_text(name, box.center()))
        else:
            picture.layer("cells", CELLS).insert(box)
            if name.startswith("u_") and "." in name:
                places[name.split(".")[0]].append(box.center())
    # A unit's name goes where most of its cells lie, since the units overlap. A unit that
    # holds a macro is named by the macro's label.
    macro_units = {text.string.split(".")[0] for text in labels}
    square = round(UNIT_SQUARE_UM * units)
    for unit, points in places.items():
        if len(points) >= 100 and unit not in macro_units:
            counts = Counter((point.x // square, point.y // square) for point in points)
            column, row = counts.most_common(1)[0][0]
            labels.append(centred_text(unit, db.Point(column * square + square // 2, row * square + square // 2)))
    return labels


def draw_changes(picture, changes, masters, widths):
    """Each change's wires and cells as the last final layout holds them, later changes on top.
    A cell or net that a later change removed keeps only that change's mark. Returns the boxes
    of each change's marked cells."""
    final = changes[-1].final
    units = final.units
    boxes = []
    for number, change in enumerate(changes):
        boxes.append([])
        colours = colours_of(number, len(changes))
        wires = picture.layer(("wires", number), colours["wires"])
        for name in change.rerouted:
            for statement in final.wiring.get(name, ()):
                for shape in wire_shapes(statement, widths, units):
                    wires.insert(shape)
        # a moved cell is drawn as removed from its old place and added at its new one
        removed = picture.layer(("removed", number), colours["removed"], fill=False, width=2)
        for name in change.removed + change.moved:
            box = cell_box(change.start.cells[name], masters, units)
            removed.insert(box)
            boxes[-1].append(box)
        added = picture.layer(("added", number), colours["added"])
        for name in change.added + change.moved + change.resized:
            if name not in final.cells:
                continue
            box = cell_box(final.cells[name], masters, units)
            added.insert(box)
            boxes[-1].append(box)
    return boxes


def render(picture, views, pixels):
    view = lay.LayoutView()
    view.set_config("background-color", "#%06x" % PAPER)
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    index = view.show_layout(picture.layout, False)
    view.clear_layers()
    for number, colour, fill, width, owner in picture.styles:
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (number, index + 1)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    for name, box, path in views:
        iterator = view.begin_layers()
        for number, colour, fill, width, owner in picture.styles:
            iterator.current().visible = owner in (None, name)
            iterator.next()
        height = round(pixels * box.height() / box.width())
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        view.save_image_with_options(path, pixels, height, 0, 1, 0, box.to_dtype(picture.layout.dbu), False)
        print("wrote %s (%d x %d px)" % (path, pixels, height))


def main():
    parser = argparse.ArgumentParser(description="Draws a final layout with the cells and nets that one or two ECOs changed.")
    parser.add_argument("--change", nargs=3, action="append", required=True, metavar=("START", "FINAL", "LABEL"),
                        help="start DEF, final DEF and name of a change; the last change's final layout is drawn")
    parser.add_argument("--out", required=True, help="PNG of the whole die")
    parser.add_argument("--zoom", help="PNG of the largest group of cells that the last change changed; "
                        "further groups go to the same name with _2 and _3")
    parser.add_argument("--width", type=int, default=1200, help="pixels across either picture")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    args = parser.parse_args()
    if len(args.change) > len(PALETTE):
        parser.error("at most %d changes can be drawn" % len(PALETTE))

    try:
        values, lists = read_settings(args.settings)
        masters, widths = read_lef([values["tech_lef"]] + lists["cell_lefs"] + lists["macro_lefs"])
        designs = {}
        for start, final, label in args.change:
            for path in (start, final):
                if path not in designs:
                    designs[path] = Design(path)
        unknown = sorted({cell[0] for design in designs.values() for cell in design.cells.values()} - set(masters))
        if unknown:
            raise InputError("masters without LEF: %s" % ", ".join(unknown[:10]))
        spacers = {name for name, master in masters.items() if master["class"] == "CORE SPACER"}
        changes = [Change(designs[start], designs[final], label, spacers) for start, final, label in args.change]
    except InputError as error:
        sys.exit(str(error))
    for earlier, later in zip(changes, changes[1:]):
        if earlier.final.path != later.start.path:
            print("note: %s does not start from the final layout of %s" % (later.label, earlier.label))
    for change in changes:
        print(change.summary())

    final = changes[-1].final
    die = final.die
    picture = Picture(final.units)
    labels = draw_layout(picture, final, masters, spacers)
    boxes = draw_changes(picture, changes, masters, widths)
    names = picture.layer("labels", INK)
    for text in labels:
        names.insert(text)

    lines = ["%s: %s to %s, %d cells moved, %d resized" % (
        change.label, change.start.path, change.final.path, len(change.moved), len(change.resized)) for change in changes]
    lines.append("Rerouted nets are those whose wires differ between the two DEF files, new and removed nets included.")
    lines.append("Removed nets have no wires to draw, and fill cells are left out.")
    if len(changes) > 1:
        lines.append("The marks are drawn on the final layout of %s, earlier changes paler and under the later ones." % (
            changes[-1].label))
    areas = zoom_areas(boxes[-1], die, final.units) if args.zoom else []
    scale = die.width() / (args.width - 2 * MARGIN_PX)
    for number, area in enumerate(areas, 1):
        picture.layer("frames", INK, fill=False, view="whole").insert(area)
        corner = db.Point(area.left + round(4 * scale), area.top - round(LINE_PX * scale))
        picture.layer("text", INK, view="whole").insert(db.Text(str(number), db.Trans(corner)))
    if areas:
        lines.append("The numbered frames are the zoomed views (%s)." % ", ".join(
            os.path.basename(zoom_path(args.zoom, number)) for number in range(1, len(areas) + 1)))

    # whole die with the legend below it
    margin = round(MARGIN_PX * scale)
    origin = db.Point(die.left, die.bottom - margin - round(LINE_PX * scale))
    bottom = picture.legend("whole", changes, origin, scale, lines)
    views = [("whole", db.Box(die.left, bottom, die.right, die.top).enlarged(margin, margin), args.out)]

    # A zoomed view's legend stands on white paper over the cells below its area, which the
    # other views do not show.
    for number, area in enumerate(areas, 1):
        view = "zoom %d" % number
        scale = area.width() / (args.width - 2 * MARGIN_PX)
        margin = round(MARGIN_PX * scale)
        inside = sum(1 for box in boxes[-1] if box.inside(area))
        note = "Zoom %d of %d, %.1f by %.1f um, holds %d of the %d cells marked for %s." % (
            number, len(areas), area.width() / final.units, area.height() / final.units,
            inside, len(boxes[-1]), changes[-1].label)
        origin = db.Point(area.left, area.bottom - 2 * margin - round(LINE_PX * scale))
        paper = picture.layer("paper", PAPER, view=view)
        bottom = picture.legend(view, changes, origin, scale, [note])
        paper.insert(db.Box(area.left - margin, bottom - 3 * margin, area.right + margin, area.bottom - margin))
        views.append((view, db.Box(area.left, bottom, area.right, area.top).enlarged(margin, margin),
                      zoom_path(args.zoom, number)))

    render(picture, views, args.width)


if __name__ == "__main__":
    main()
