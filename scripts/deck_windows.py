"""Which windows of the die the sign-off's sampled DRC runs checked.

Each run of the decks leaves one clipped GDS per window (drc/windowN.gds). A window's GDS
holds every shape that touches the window, whole, so the window is taken as the cell of a
COLS x ROWS grid over the die in which most of its shapes smaller than one grid cell have their
centre; straps and other long shapes, which reach past the window, have no vote. Prints, for
each run folder, the windows it checked, then the union over the folders.

The grid must have as many cells as the run's DRC note gives windows. Usage:
$PYTHON_EXE scripts/deck_windows.py COLS ROWS RUN_FOLDER...
"""
import glob
import json
import os
import re
from collections import Counter
import sys

import klayout.db as db

BOUNDARY = (235, 0)


def window_of(path, cols, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.bbox()
    pitch_x, pitch_y = die.width() / cols, die.height() / rows
    votes = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.width() < pitch_x and box.height() < pitch_y:
                votes[(int(box.center().x / pitch_x), int(box.center().y / pitch_y))] += 1
            shapes.next()
    if not votes:
        raise SystemExit(f"{path}: no shape smaller than a grid cell to place the window by")
    (cell, count), *rest = votes.most_common(2) + [(None, 0)]
    if rest[0][1] == count:
        raise SystemExit(f"{path}: the shapes' votes tie between two grid cells")
    return cell


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    cols, rows = int(sys.argv[1]), int(sys.argv[2])
    union = set()
    for folder in sys.argv[3:]:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            raise SystemExit(f"{folder}: no drc/window*.gds")
        report = json.load(open(os.path.join(folder, "report.json")))
        notes = " ".join(report["checks"]["drc"]["notes"])
        sampled = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
        if not sampled:
            raise SystemExit(f"{folder}: the DRC notes give no sample of windows")
        if int(sampled.group(2)) != cols * rows or int(sampled.group(1)) != len(files):
            raise SystemExit(f"{folder}: the run sampled {sampled.group(1)} of {sampled.group(2)} windows, "
                             f"against {len(files)} files of a {cols} x {rows} grid")
        cells = [window_of(path, cols, rows) for path in files]
        if len(set(cells)) != len(cells):
            raise SystemExit(f"{folder}: two windows fall in one grid cell; the grid is not the run's")
        union |= set(cells)
        print(f"{folder}: {len(cells)} windows")
    print(f"union: {len(union)} of {cols * rows} windows")


if __name__ == "__main__":
    main()
