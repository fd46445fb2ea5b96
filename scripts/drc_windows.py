#!/usr/bin/env python3
"""Count the distinct windows that sign-off's rule deck has read"""

import argparse
import glob
import os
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders with a drc/ folder")
    arguments = parser.parse_args()
    union = set()
    for run in arguments.runs:
        found = windows(run)
        union |= found
        print(f"drc_windows: {run}: {len(found)} windows, {len(union)} distinct so far")
    print(f"drc_windows: {len(union)} distinct windows in {len(arguments.runs)} runs")


if __name__ == "__main__":
    main()
