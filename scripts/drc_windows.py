#!/usr/bin/env python3
"""Count the distinct windows that sign-off's rule deck has read"""

import argparse
import glob
import json
import os
import re
import statistics
import sys

import klayout.db as db


def windows(folder):
    found = set()
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: no windows in {folder}/drc")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            sys.exit(f"drc_windows: {path} has no top cell")
        # Long shapes such as straps reach past a window, and a marker layer can
        # sit in one corner of it, so the window is placed at the median centre
        # of the boxes of the layers with many shapes.
        centres_x = []
        centres_y = []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.count() < 50:
                continue
            centre = region.bbox().to_dtype(layout.dbu).center()
            centres_x.append(centre.x)
            centres_y.append(centre.y)
        if not centres_x:
            sys.exit(f"drc_windows: {path} has no window")
        found.add((round(statistics.median(centres_x)), round(statistics.median(centres_y))))
    return found


def window_count(folder):
    """The die's number of windows, from the run's own note."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            notes = json.load(stream)["checks"]["drc"]["notes"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"drc_windows: {path}: no drc notes ({error})")
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(2))
    sys.exit(f"drc_windows: {path}: no note on the windows")


def covered(objects, die, columns, rows):
    """Grid cells of the windows that each listed object touches."""
    width = die[0] / columns
    height = die[1] / rows
    cells = {}
    with open(objects) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6:
                sys.exit(f"drc_windows: {objects}:{number}: expected kind, name and box")
            x1, y1, x2, y2 = (float(value) for value in fields[2:])
            for column in range(int(x1 // width), int(x2 // width) + 1):
                for row in range(int(y1 // height), int(y2 // height) + 1):
                    if 0 <= column < columns and 0 <= row < rows:
                        cells.setdefault((column, row), []).append(fields[1])
    return cells, width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders with a drc/ folder")
    parser.add_argument("--objects", help="cells and wires of a change, a line each: kind name x1 y1 x2 y2 (um)")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--grid", nargs=2, type=int, metavar=("COLUMNS", "ROWS"),
                        help="the deck's windows across and up the die")
    arguments = parser.parse_args()
    union = set()
    for run in arguments.runs:
        found = windows(run)
        union |= found
        print(f"drc_windows: {run}: {len(found)} windows, {len(union)} distinct so far")
    print(f"drc_windows: {len(union)} distinct windows in {len(arguments.runs)} runs")
    if not arguments.objects:
        return

    # Windows that hold the change
    if not arguments.die or not arguments.grid:
        sys.exit("drc_windows: --objects needs --die and --grid")
    columns, rows = arguments.grid
    for run in arguments.runs:
        total = window_count(run)
        if total != columns * rows:
            sys.exit(f"drc_windows: {run} has {total} windows, not {columns} x {rows}")
    cells, width, height = covered(arguments.objects, arguments.die, columns, rows)
    if not cells:
        sys.exit(f"drc_windows: {arguments.objects} lists nothing on the die")
    read = {(int(x // width), int(y // height)) for x, y in union}
    unread = sorted(cell for cell in cells if cell not in read)
    print(f"drc_windows: {len(cells)} windows hold the change, {len(cells) - len(unread)} of them read")
    for column, row in unread:
        names = cells[(column, row)]
        box = f"({column * width:.1f}, {row * height:.1f}) to ({(column + 1) * width:.1f}, {(row + 1) * height:.1f}) um"
        print(f"drc_windows: not checked: {box}, {len(names)} objects, such as {', '.join(names[:3])}")


if __name__ == "__main__":
    main()
