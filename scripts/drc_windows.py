"""Which windows of the die the DRC runs covered, from their window clips."""

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

from check_floorplan import InputError, Layout, read_lef_sizes, read_settings, statements

WINDOW_UM = 10.0
BOUNDARY_LAYER = (235, 0)
# V3, the first layer that no standard cell draws
WIRE_LAYER_MIN = 35
FILL_CELL = re.compile(r"(FILLER|DECAP|TAPCELL)")
# DEF orientations as (x, y) -> (a x + b y, c x + d y)
TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
         "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    # Clipped wires lie within about one window on both axes. Cells are clipped whole, so the
    # layers that cells draw (M3 and below) are used only where no wire above them is found.
    # Rails and straps that cross the window span the die on one axis and are left out there.
    def centres(lowest):
        xs = []
        ys = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == BOUNDARY_LAYER or info.layer < lowest:
                continue
            region = db.Region(top.begin_shapes_rec(index))
            if region.count() < 100:
                continue
            extent = region.bbox().to_dtype(layout.dbu)
            if extent.width() < 2 * WINDOW_UM:
                xs.append(extent.center().x)
            if extent.height() < 2 * WINDOW_UM:
                ys.append(extent.center().y)
        return xs, ys

    xs, ys = centres(WIRE_LAYER_MIN)
    if not xs or not ys:
        xs, ys = centres(0)
    if not xs or not ys:
        raise SystemExit(f"{path}: no shapes to place the window by")
    # the die is cut into equal windows of at most 10 um on each axis
    width = die.width() / math.ceil(die.width() / WINDOW_UM)
    height = die.height() / math.ceil(die.height() / WINDOW_UM)
    column = math.floor(sorted(xs)[len(xs) // 2] / width)
    row = math.floor(sorted(ys)[len(ys) // 2] / height)
    return die, column, row


def window_contents(windows, components, sizes, macros, keepout, die, columns, rows):
    """Macro and keep-out shares of each window, and its standard cells counted by their centres."""
    width = die.width() / columns
    height = die.height() / rows
    left, bottom = die.left, die.bottom
    macro_boxes = []
    cell_points = []
    for name, entry in components.items():
        if not entry["placed"] or entry["cell"] not in sizes:
            continue
        size = sizes[entry["cell"]]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            size = (size[1], size[0])
        box = (entry["x"], entry["y"], entry["x"] + size[0], entry["y"] + size[1])
        if entry["cell"] in macros:
            macro_boxes.append(box)
        elif not FILL_CELL.match(entry["cell"]):
            cell_points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    keepout_box = (die.right - keepout, die.top - keepout, die.right, die.top)

    def overlap(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

    contents = {}
    for column, row in windows:
        window = (left + column * width, bottom + row * height, left + (column + 1) * width, bottom + (row + 1) * height)
        area = width * height
        macro_share = sum(overlap(window, box) for box in macro_boxes) / area
        keepout_share = overlap(window, keepout_box) / area
        count = sum(1 for x, y in cell_points if window[0] <= x < window[2] and window[1] <= y < window[3])
        contents[(column, row)] = (macro_share, keepout_share, count)
    return contents


def describe(unchecked, die, columns, rows, args):
    """Sorts the unchecked windows by what they hold: macro area, keep-out and standard cells."""
    try:
        values, lists = read_settings(args.settings)
        sizes = read_lef_sizes(lists["cell_lefs"] + lists["macro_lefs"])
        layout = Layout(args.def_file)
        keepout = float(values["keepout_size"])
    except (InputError, KeyError, OSError) as error:
        raise SystemExit(f"cannot describe the unchecked windows: {error}")
    contents = window_contents(unchecked, layout.components, sizes, set(lists["macro_cells"]), keepout,
                               die, columns, rows)

    kinds = {}
    print("unchecked windows by what they hold (macro and keep-out shares of the window, standard cells):")
    for column, row in unchecked:
        macro_share, keepout_share, count = contents[(column, row)]
        if macro_share > 0.5:
            kind = "mostly SRAM macro"
        elif keepout_share > 0.5:
            kind = "mostly keep-out"
        elif count < 20:
            kind = "fewer than 20 cells"
        else:
            kind = "standard cells"
        kinds.setdefault(kind, []).append((column, row, macro_share, keepout_share, count))
    for kind, items in sorted(kinds.items(), key=lambda item: -len(item[1])):
        print(f"  {kind}: {len(items)} windows, {sum(item[4] for item in items)} cells in all")
    for kind, items in sorted(kinds.items(), key=lambda item: -len(item[1])):
        print(f"  {kind}, each window:")
        for column, row, macro_share, keepout_share, count in items:
            print(f"    ({column},{row})  macro {100 * macro_share:3.0f}%  keep-out {100 * keepout_share:3.0f}%  cells {count}")


def read_tech(path):
    """Default wire widths and the vias' extents of the technology LEF, in um."""
    if not os.path.exists(path):
        raise InputError(f"technology LEF {path} is missing")
    widths = {}
    routing = set()
    vias = {}
    block = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO") and len(words) > 1 and words[-1] != ";":
                    block = (words[0], words[1])
                    via_layer = None
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == block[1]:
                block = None
            elif block[0] == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
                routing.add(block[1])
            elif block[0] == "LAYER" and words[0] == "WIDTH" and len(words) == 3 and block[1] not in widths:
                widths[block[1]] = float(words[1])
            elif block[0] == "VIA" and words[0] == "LAYER":
                via_layer = words[1]
                vias.setdefault(block[1], [None, []])[1].append(via_layer)
            elif block[0] == "VIA" and words[0] == "RECT" and via_layer is not None:
                box = tuple(float(word) for word in words[1:5])
                vias[block[1]][0] = join_boxes(vias[block[1]][0], box)
    widths = {layer: width for layer, width in widths.items() if layer in routing}
    vias = {name: (extent, [layer for layer in layers if layer in routing])
            for name, (extent, layers) in vias.items() if extent is not None}
    return widths, vias


def join_boxes(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def def_section(text, name, path, required=True):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        if required:
            raise InputError(f"DEF {path} has no complete {name} section")
        return []
    found = list(statements(match.group(2)))
    if len(found) != int(match.group(1)):
        raise InputError(f"DEF {path}: {name} declares {match.group(1)} statements and holds {len(found)}")
    return found


def read_design(path):
    """The components, routed nets and special nets of a DEF, with its own vias and wire rules."""
    if not os.path.exists(path):
        raise InputError(f"DEF {path} is missing")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError(f"DEF {path} has no units or die area")
    if not re.search(r"^END DESIGN\b", text, re.M):
        raise InputError(f"DEF {path} has no END DESIGN, so it may be cut short")
    dbu = int(units.group(1))
    design = {"path": path, "dbu": dbu, "die": [int(value) / dbu for value in die.groups()],
              "components": {}, "nets": {}, "special": {}, "rules": {}, "vias": {}}

    for chunk in def_section(text, "COMPONENTS", path):
        words = chunk.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", chunk)
        entry = {"cell": words[1], "placed": place is not None, "place": None}
        if place:
            entry["x"] = int(place.group(2)) / dbu
            entry["y"] = int(place.group(3)) / dbu
            entry["orient"] = place.group(4)
            entry["place"] = (int(place.group(2)), int(place.group(3)), place.group(4))
        design["components"][words[0]] = entry

    for chunk in def_section(text, "NONDEFAULTRULES", path, required=False):
        design["rules"][chunk.split()[0]] = {layer: int(width) for layer, width
                                             in re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", chunk)}

    for chunk in def_section(text, "VIAS", path, required=False):
        design["vias"][chunk.split()[0]] = def_via(chunk)

    for chunk in def_section(text, "NETS", path):
        name = chunk.split()[0]
        parts = re.split(r"\s\+\s+", chunk)
        paths = []
        for part in parts[1:]:
            words = part.split(None, 1)
            if words[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and len(words) > 1:
                paths.extend(" ".join(piece.split()) for piece in re.split(r"\bNEW\b", words[1]))
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", chunk)
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0]))
        design["nets"][name] = (rule.group(1) if rule else None, frozenset(paths), pins)

    for chunk in def_section(text, "SPECIALNETS", path):
        design["special"][chunk.split()[0]] = " ".join(chunk.split())
    return design


def def_via(chunk):
    """Extent and metal layers of a via of the VIAS section, as drawn shapes or as a via rule's array."""
    extent = None
    layers = []
    for layer, points in re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", chunk):
        layers.append(layer)
        for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points):
            extent = join_boxes(extent, (int(x), int(y), int(x), int(y)))
    fields = {key: [int(word) for word in values.split() if re.match(r"-?\d+$", word)]
              for key, values in re.findall(r"\+\s+(\w+)\s+([^+;]*)", chunk)}
    names = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", chunk)
    if "CUTSIZE" in fields and names:
        cut_x, cut_y = fields["CUTSIZE"]
        space_x, space_y = fields.get("CUTSPACING", [0, 0])
        rows, columns = fields.get("ROWCOL", [1, 1])
        origin_x, origin_y = fields.get("ORIGIN", [0, 0])
        enclosure = fields.get("ENCLOSURE", [0, 0, 0, 0])
        offset = fields.get("OFFSET", [0, 0, 0, 0])
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for side in (0, 2):
            x = origin_x + offset[side]
            y = origin_y + offset[side + 1]
            grow_x = half_x + enclosure[side]
            grow_y = half_y + enclosure[side + 1]
            extent = join_boxes(extent, (x - grow_x, y - grow_y, x + grow_x, y + grow_y))
        layers = [names.group(1), names.group(2)]
    if extent is None:
        raise InputError(f"via {chunk.split()[0]} has no shapes to size it by")
    return extent, layers


def turn(box, orient):
    across, down, up, along = TURNS[orient]
    corners = [(across * x + down * y, up * x + along * y) for x in (box[0], box[2]) for y in (box[1], box[3])]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def path_boxes(path, widths, defaults, rules, vias):
    """Boxes, in DEF units, of one path of a net's wiring: a layer, then points, vias, RECT and VIRTUAL.

    A segment ends half its width past each end point unless the point gives its own extension."""
    tokens = re.findall(r"\([^)]*\)|[^\s(]+", path)
    if not tokens:
        return []
    layer = tokens[0]
    table = widths
    boxes = []
    point = None
    mode = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "TAPER":
            table = defaults
        elif token == "TAPERRULE":
            index += 1
            table = {**defaults, **rules.get(tokens[index], {})}
        elif token in ("MASK", "STYLE"):
            index += 1
        elif token in ("RECT", "VIRTUAL"):
            mode = token
        elif token.startswith("("):
            numbers = token[1:-1].split()
            if mode == "RECT":
                low_x, low_y, high_x, high_y = (int(number) for number in numbers)
                boxes.append((point[0] + low_x, point[1] + low_y, point[0] + high_x, point[1] + high_y))
            else:
                x = point[0] if numbers[0] == "*" else int(numbers[0])
                y = point[1] if numbers[1] == "*" else int(numbers[1])
                here = (x, y, int(numbers[2]) if len(numbers) > 2 else None)
                if point is not None and mode is None:
                    if layer not in table:
                        raise InputError(f"no wire width for layer {layer}")
                    boxes.append(segment_box(point, here, table[layer] / 2))
                point = here
            mode = None
        elif token in vias:
            extent, layers = vias[token]
            if index + 1 < len(tokens) and tokens[index + 1] in TURNS:
                index += 1
                extent = turn(extent, tokens[index])
            boxes.append((point[0] + extent[0], point[1] + extent[1], point[0] + extent[2], point[1] + extent[3]))
            metals = [name for name in layers if name in defaults]
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
        else:
            raise InputError(f"cannot read '{token}' in the wiring {path[:60]}")
        index += 1
    return boxes


def segment_box(start, end, half):
    (x0, y0, extend0), (x1, y1, extend1) = sorted([start, end], key=lambda point: point[:2])
    extend0 = half if extend0 is None else extend0
    extend1 = half if extend1 is None else extend1
    if y0 == y1:
        return (x0 - extend0, y0 - half, x1 + extend1, y0 + half)
    if x0 == x1:
        return (x0 - half, y0 - extend0, x0 + half, y1 + extend1)
    return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


def windows_touched(box, grid):
    """Windows that a box in um overlaps; a box of no area belongs to the window it lies in."""
    left, bottom, width, height, columns, rows = grid

    def span(low, high, origin, step, count):
        first = math.floor((low - origin) / step)
        last = max(first, math.ceil((high - origin) / step) - 1)
        return range(max(first, 0), min(last, count - 1) + 1)

    return [(column, row) for column in span(box[0], box[2], left, width, columns)
            for row in span(box[1], box[3], bottom, height, rows)]


def compare(start, final):
    """Cells and nets that an ECO changed; fill cells are left out, since the ECO redraws them."""
    def logic(entry):
        return not FILL_CELL.match(entry["cell"])

    before, after = start["components"], final["components"]
    added = sorted(name for name in after if name not in before and logic(after[name]))
    removed = sorted(name for name in before if name not in after and logic(before[name]))
    resized = sorted(name for name in before if name in after and (logic(before[name]) or logic(after[name]))
                     and before[name]["cell"] != after[name]["cell"])
    moved = sorted(name for name in before if name in after and (logic(before[name]) or logic(after[name]))
                   and before[name]["place"] != after[name]["place"])

    was, now = start["nets"], final["nets"]
    rerouted = sorted(name for name in was.keys() | now.keys()
                      if name not in was or name not in now or was[name][:2] != now[name][:2])
    pins_only = sorted(name for name in was.keys() & now.keys()
                       if was[name][:2] == now[name][:2] and was[name][2] != now[name][2])
    special = sorted(name for name in start["special"].keys() | final["special"].keys()
                     if start["special"].get(name) != final["special"].get(name))
    return {"added": added, "removed": removed, "resized": resized, "moved": moved, "rerouted": rerouted,
            "pins_only": pins_only, "special": special}


def map_changes(label, start_def, final_def, setup, covered, die, columns, rows, inputs):
    sizes, widths, tech_vias, macros, keepout = setup
    try:
        start = read_design(start_def)
        final = read_design(final_def)
    except (InputError, OSError) as error:
        raise SystemExit(f"cannot map the changes of {label}: {error}")
    for design in (start, final):
        if any(abs(value - edge) > 1e-3 for value, edge in zip(design["die"], (die.left, die.bottom, die.right, die.top))):
            raise SystemExit(f"cannot map the changes of {label}: the die of {design['path']} is not the die of the clips")
    changes = compare(start, final)
    grid = (die.left, die.bottom, die.width() / columns, die.height() / rows, columns, rows)

    # changed cells, at their old and new places
    cell_windows = {}
    unplaced = 0
    for design, names in ((final, changes["added"] + changes["resized"] + changes["moved"]),
                          (start, changes["removed"] + changes["resized"] + changes["moved"])):
        for name in names:
            entry = design["components"][name]
            if not entry["placed"]:
                unplaced += 1
                continue
            if entry["cell"] not in sizes:
                raise SystemExit(f"cannot map the changes of {label}: no LEF size for {entry['cell']} ({name})")
            width, height = sizes[entry["cell"]]
            if entry["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            for window in windows_touched((entry["x"], entry["y"], entry["x"] + width, entry["y"] + height), grid):
                cell_windows.setdefault(window, set()).add(name)

    # rerouted wiring, from the start DEF only for nets that are gone
    net_windows = {}
    unrouted = 0
    for name in changes["rerouted"]:
        design = final if name in final["nets"] else start
        dbu = design["dbu"]
        rule, paths, _ = design["nets"][name]
        defaults = {layer: round(width * dbu) for layer, width in widths.items()}
        table = {**defaults, **design["rules"].get(rule, {})} if rule else defaults
        if rule and rule not in design["rules"]:
            raise SystemExit(f"cannot map the changes of {label}: net {name} uses rule {rule}, which {design['path']} lacks")
        vias = {**{via: (tuple(round(value * dbu) for value in box), layers) for via, (box, layers) in tech_vias.items()},
                **design["vias"]}
        boxes = []
        try:
            for path in paths:
                boxes.extend(path_boxes(path, table, defaults, design["rules"], vias))
        except (InputError, IndexError, ValueError, TypeError) as error:
            raise SystemExit(f"cannot map the changes of {label}: net {name} in {design['path']}: {error}")
        if not boxes:
            unrouted += 1
        for box in boxes:
            for window in windows_touched([value / dbu for value in box], grid):
                net_windows.setdefault(window, set()).add(name)

    changed = sorted(set(cell_windows) | set(net_windows), key=lambda window: (window[1], window[0]))
    checked = [window for window in changed if window in covered]
    unchecked = [window for window in changed if window not in covered]
    new_nets = sum(1 for name in changes["rerouted"] if name not in start["nets"])
    gone_nets = sum(1 for name in changes["rerouted"] if name not in final["nets"])
    print(f"changes {label}: {start_def} -> {final_def}")
    print(f"  cells added {len(changes['added'])}, removed {len(changes['removed'])}, "
          f"changed {len(set(changes['resized'] + changes['moved']))} "
          f"(resized {len(changes['resized'])}, moved {len(changes['moved'])}), fill, decap and tap cells left out")
    repinned = sum(1 for name in changes["rerouted"] if name in start["nets"] and name in final["nets"]
                   and start["nets"][name][2] != final["nets"][name][2])
    print(f"  nets rerouted {len(changes['rerouted'])}: {new_nets} new, {gone_nets} gone, "
          f"{len(changes['rerouted']) - new_nets - gone_nets} with other wiring ({repinned} of them on other pins too)")
    print(f"  nets whose pins changed but not their wiring, not counted: {len(changes['pins_only'])}")
    if changes["special"]:
        print(f"  special nets that changed, not mapped: {' '.join(changes['special'])}")
    else:
        print("  special nets unchanged")
    if unplaced or unrouted:
        print(f"  not mapped: {unplaced} unplaced cells, {unrouted} rerouted nets without wiring")
    print(f"  windows that hold a changed cell: {len(cell_windows)}")
    print(f"  windows that hold a rerouted wire: {len(net_windows)}")
    print(f"  windows that hold either: {len(changed)}")
    with open(final_def, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    others = [run for run, hashes in inputs.items() if digest not in hashes]
    if others:
        print(f"  draws whose inputs lack this final DEF, counted all the same: {' '.join(others)}")
    print(f"  checked by the draws: {len(checked)} of {len(changed)}")
    print(f"  unchecked ({len(unchecked)}), with the changed cells and rerouted nets they hold:")
    contents = window_contents(unchecked, final["components"], sizes, macros, keepout, die, columns, rows)
    for window in unchecked:
        macro_share, keepout_share, count = contents[window]
        print(f"    ({window[0]},{window[1]})  changed cells {len(cell_windows.get(window, ())):3d}  "
              f"rerouted nets {len(net_windows.get(window, ())):3d}  macro {100 * macro_share:3.0f}%  "
              f"keep-out {100 * keepout_share:3.0f}%  cells {count}")
    print("  map, north at the top (# changed and checked, o changed and unchecked, . unchanged):")
    for row in reversed(range(rows)):
        marks = []
        for column in range(columns):
            window = (column, row)
            marks.append("." if window not in cell_windows and window not in net_windows
                         else "#" if window in covered else "o")
        print(f"  row {row:2d}  {' '.join(marks)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders that ran drc, in the order of the draws")
    parser.add_argument("--def", dest="def_file", help="final DEF, to say what each unchecked window holds")
    parser.add_argument("--changes", nargs="+", action="append", default=[], metavar="DEF",
                        help="[LABEL] START_DEF FINAL_DEF of an ECO, to list the windows that hold the cells and "
                             "wiring it changed; once per ECO")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                                           "flow", "settings.tcl"))
    args = parser.parse_args()
    for change in args.changes:
        if len(change) not in (2, 3):
            parser.error("--changes takes a start and a final DEF, after an optional label")

    covered = {}
    inputs = {}
    gains = []
    die = None
    for run in args.runs:
        report = json.load(open(os.path.join(run, "report.json")))
        check = report["checks"].get("drc")
        if not isinstance(check, dict):
            raise SystemExit(f"{run}: no drc check in report.json")
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                       key=lambda path: int(re.search(r"window(\d+)", path).group(1)))
        if not clips:
            raise SystemExit(f"{run}: no window clips")
        windows = set()
        for clip in clips:
            die, column, row = window_of(clip)
            windows.add((column, row))
        inputs[run] = set(report.get("inputs", {}).values())
        violations = check["figures"]["drc_violations"]["value"]
        print(f"{run}: drc {check['status']}, {violations} violations, {len(windows)} windows")
        if len(windows) != len(clips):
            raise SystemExit(f"{run}: {len(clips)} clips fall in {len(windows)} windows")
        added = len(windows - set(covered))
        for window in windows:
            covered.setdefault(window, []).append(run)
        gains.append((run, added, len(covered)))

    columns = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    total = columns * rows
    print(f"die {die.width():.2f} x {die.height():.2f} um: {columns} x {rows} = {total} windows of "
          f"{die.width() / columns:.2f} x {die.height() / rows:.2f} um")
    print(f"covered by the union of {len(args.runs)} draws: {len(covered)} ({100.0 * len(covered) / total:.1f}%)")
    print("map, north at the top (number of draws that ran the window, . for none):")
    for row in reversed(range(rows)):
        cells = []
        for column in range(columns):
            count = len(covered.get((column, row), []))
            cells.append("." if count == 0 else str(min(count, 9)))
        print(f"  row {row:2d}  {' '.join(cells)}")
    print("windows that each draw added, in the order given:")
    quiet = 0
    for run, added, union in gains:
        quiet = quiet + 1 if added == 0 else 0
        print(f"  {added:3d}  union {union:3d}  {run}")
    print(f"draws in a row at the end that added no window: {quiet}")
    unchecked = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in covered]
    print(f"unchecked windows ({len(unchecked)}), as (column, row) from the south-west corner:")
    for start in range(0, len(unchecked), 10):
        print("  " + " ".join(f"({column},{row})" for column, row in unchecked[start:start + 10]))
    if args.def_file:
        describe(unchecked, die, columns, rows, args)

    if args.changes:
        try:
            values, lists = read_settings(args.settings)
            sizes = read_lef_sizes(lists["cell_lefs"] + lists["macro_lefs"])
            widths, vias = read_tech(lists["tech_lef"][0])
            setup = (sizes, widths, vias, set(lists["macro_cells"]), float(values["keepout_size"]))
        except (InputError, KeyError, IndexError, OSError) as error:
            raise SystemExit(f"cannot map the changes: {error}")
        for number, change in enumerate(args.changes):
            label = change[0] if len(change) == 3 else f"{number + 1}"
            map_changes(label, change[-2], change[-1], setup, covered, die, columns, rows, inputs)


if __name__ == "__main__":
    sys.exit(main())
