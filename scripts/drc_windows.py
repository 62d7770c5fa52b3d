"""Which windows of the die the DRC runs covered, from their window clips."""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

from check_floorplan import InputError, Layout, read_lef_sizes, read_settings

WINDOW_UM = 10.0
BOUNDARY_LAYER = (235, 0)
# V3, the first layer that no standard cell draws
WIRE_LAYER_MIN = 35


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


def describe(unchecked, die, columns, rows, args):
    """Sorts the unchecked windows by what they hold: macro area, keep-out and standard cells."""
    try:
        values, lists = read_settings(args.settings)
        sizes = read_lef_sizes(lists["cell_lefs"] + lists["macro_lefs"])
        layout = Layout(args.def_file)
        keepout = float(values["keepout_size"])
    except (InputError, KeyError, OSError) as error:
        raise SystemExit(f"cannot describe the unchecked windows: {error}")
    macros = set(lists["macro_cells"])
    width = die.width() / columns
    height = die.height() / rows
    left, bottom = die.left, die.bottom
    macro_boxes = []
    cell_points = []
    for name, entry in layout.components.items():
        if not entry["placed"] or entry["cell"] not in sizes:
            continue
        size = sizes[entry["cell"]]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            size = (size[1], size[0])
        box = (entry["x"], entry["y"], entry["x"] + size[0], entry["y"] + size[1])
        if entry["cell"] in macros:
            macro_boxes.append(box)
        elif not re.match(r"(FILLER|DECAP|TAPCELL)", entry["cell"]):
            cell_points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    keepout_box = (die.right - keepout, die.top - keepout, die.right, die.top)

    def overlap(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

    kinds = {}
    print("unchecked windows by what they hold (macro and keep-out shares of the window, standard cells):")
    for column, row in unchecked:
        window = (left + column * width, bottom + row * height, left + (column + 1) * width, bottom + (row + 1) * height)
        area = width * height
        macro_share = sum(overlap(window, box) for box in macro_boxes) / area
        keepout_share = overlap(window, keepout_box) / area
        count = sum(1 for x, y in cell_points if window[0] <= x < window[2] and window[1] <= y < window[3])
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
        if kind == "standard cells":
            print(f"  windows with standard cells:")
            for column, row, macro_share, keepout_share, count in items:
                print(f"    ({column},{row})  macro {100 * macro_share:3.0f}%  keep-out {100 * keepout_share:3.0f}%  cells {count}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders that ran drc, in the order of the draws")
    parser.add_argument("--def", dest="def_file", help="final DEF, to say what each unchecked window holds")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                                           "flow", "settings.tcl"))
    args = parser.parse_args()

    covered = {}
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


if __name__ == "__main__":
    sys.exit(main())
