#!/usr/bin/env python3
"""Count the distinct windows that sign-off's rule deck has read"""

import argparse
import glob
import os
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
        # Long shapes such as rails reach past a window, so the window is
        # taken as the overlap of the boxes of the layers with many shapes.
        box = None
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.count() < 50:
                continue
            layer_box = region.bbox().to_dtype(layout.dbu)
            box = layer_box if box is None else box & layer_box
        if box is None or box.empty():
            sys.exit(f"drc_windows: {path} has no window")
        found.add((round(box.center().x), round(box.center().y)))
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
