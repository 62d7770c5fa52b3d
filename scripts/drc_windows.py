"""Which windows of the die the DRC runs covered, from their window clips."""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders that ran drc")
    args = parser.parse_args()

    covered = {}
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
        for window in windows:
            covered.setdefault(window, []).append(run)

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
    unchecked = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in covered]
    print(f"unchecked windows ({len(unchecked)}), as (column, row) from the south-west corner:")
    for start in range(0, len(unchecked), 10):
        print("  " + " ".join(f"({column},{row})" for column, row in unchecked[start:start + 10]))


if __name__ == "__main__":
    sys.exit(main())
