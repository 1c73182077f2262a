"""Which windows of the die the sign-off's sampled DRC runs checked.

Each run of the decks leaves one clipped GDS per window (drc/windowN.gds). A window's GDS
holds every shape that touches the window, whole, so the window is taken as the cell of a
COLS x ROWS grid over the die in which most of its shapes smaller than one grid cell have their
centre; straps and other long shapes, which reach past the window, have no vote. Prints, for
each run folder, the windows it checked, then the union over the folders.

With --added BEFORE.def AFTER.def it also gives the grid cells that hold the cells in AFTER
but not in BEFORE (fill, tap and decap cells left out), such as an ECO's, and which of them the
runs checked. The grid must have as many cells as the run's DRC note gives windows. Usage:
$PYTHON_EXE scripts/deck_windows.py [--added BEFORE.def AFTER.def] COLS ROWS RUN_FOLDER...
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


def components(path):
    """Instance name to (master, x, y) from a DEF's COMPONENTS, with the DEF's die area."""
    found, die, inside = {}, None, False
    for line in open(path):
        if line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("-"):
            place = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if not place:
                raise SystemExit(f"{path}: component line not read: {line.strip()}")
            found[place.group(1)] = (place.group(2), int(place.group(3)), int(place.group(4)))
    if die is None or not found:
        raise SystemExit(f"{path}: no DIEAREA or no COMPONENTS")
    return found, die


def added_cells(before, after, cols, rows):
    old, _ = components(before)
    new, die = components(after)
    added = [place for name, place in new.items()
             if name not in old and not re.match(r"(FILL|DECAP|TAP)", place[0])]
    width, height = die[2] - die[0], die[3] - die[1]
    return len(added), {(int((x - die[0]) * cols / width), int((y - die[1]) * rows / height))
                        for _, x, y in added}


def main():
    args = sys.argv[1:]
    added = None
    if args[:1] == ["--added"]:
        if len(args) < 3:
            raise SystemExit(__doc__)
        added, args = args[1:3], args[3:]
    if len(args) < 3:
        raise SystemExit(__doc__)
    cols, rows = int(args[0]), int(args[1])
    union = set()
    for folder in args[2:]:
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
    if added:
        count, cells = added_cells(added[0], added[1], cols, rows)
        if not count:
            raise SystemExit(f"{added[1]}: no cell that {added[0]} lacks")
        missed = sorted(cells - union)
        print(f"added: {count} cells in {len(cells)} windows, {len(cells & union)} of them checked")
        print("added, not checked: " + (" ".join(f"{col},{row}" for col, row in missed) or "none"))


if __name__ == "__main__":
    main()
