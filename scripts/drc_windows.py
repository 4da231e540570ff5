#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# Die windows that sign-off DRC draws covered together
# ============================================================================

import argparse
import statistics
import sys
from pathlib import Path

import klayout.db as db


def window_cell(path, pitch_x, pitch_y):
    """Grid cell of one window's clip: the median centre of the layers whose
    shapes stay within a few windows, since instances and long wires that
    cross the window are kept whole."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 2 * pitch_x or box.height() > 2 * pitch_y:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        raise SystemExit(f"drc_windows.py: {path} has no layer within two windows")
    return int(statistics.median(xs) // pitch_x), int(statistics.median(ys) // pitch_y)


def main():
    parser = argparse.ArgumentParser(description="Count the die windows that DRC draws ran the deck on.")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", type=int, nargs=2, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    arguments = parser.parse_args()
    pitch_x = arguments.die[0] / arguments.grid[0]
    pitch_y = arguments.die[1] / arguments.grid[1]

    covered = set()
    for folder in arguments.folders:
        files = sorted(Path(folder).glob("window*.gds"))
        if not files:
            print(f"drc_windows: {folder}: no window GDS", file=sys.stderr)
            return 1
        cells = {window_cell(path, pitch_x, pitch_y) for path in files}
        # A window with few shapes, most of it over a macro, can be placed in
        # its neighbour's grid cell. Such a pair counts once, so the total is
        # a lower bound.
        print(f"drc_windows: {folder}: {len(files)} windows in {len(cells)} grid cells, "
              f"{len(cells - covered)} not in an earlier folder")
        covered |= cells
    total = arguments.grid[0] * arguments.grid[1]
    print(f"drc_windows: at least {len(covered)} of {total} windows covered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
