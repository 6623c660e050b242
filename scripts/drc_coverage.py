#!/usr/bin/env python3
# DRC windows covered by sign-off runs

import argparse
import glob
import os
import sys

import klayout.db as db

# The window files hold the layout clipped to the window plus whatever crosses
# it: rails and straps run the whole die, so the window is where the short
# layers meet. Each layer's box is cut to the others, and the window is the
# grid cell that holds the centre of what remains.
CLIPPED_LAYERS = [(21, 0), (35, 0), (45, 0), (55, 0), (65, 0)]


def window_cell(path, columns, rows, die_width, die_height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for layer, datatype in CLIPPED_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        layer_box = region.bbox().to_dtype(layout.dbu)
        box = layer_box if box is None else box & layer_box
    if box is None or box.empty():
        # Sparse windows: no clipped layer spans the whole window, so take the
        # union of the layers that span less than half the die instead
        box = None
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            layer_box = region.bbox().to_dtype(layout.dbu)
            if layer_box.width() < die_width / 2 and layer_box.height() < die_height / 2:
                box = layer_box if box is None else box + layer_box
        if box is None:
            return None
    center = box.center()
    column = min(columns - 1, int(center.x / (die_width / columns)))
    row = min(rows - 1, int(center.y / (die_height / rows)))
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each with a drc folder")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--not-covered-before", metavar="FILE",
                        help="the windows left uncovered by earlier runs whose folders are gone, as column,row "
                             "tokens; every other window counts as covered by them")
    args = parser.parse_args()

    columns = int(-(-args.die[0] // args.window))
    rows = int(-(-args.die[1] // args.window))
    covered = set()
    failed = False
    if args.not_covered_before:
        earlier_missing = set()
        with open(args.not_covered_before) as file:
            for line in file:
                line = line.split("#", 1)[0]
                for token in line.split():
                    parts = token.split(",")
                    if (len(parts) != 2 or not all(part.isdigit() for part in parts)
                            or int(parts[0]) >= columns or int(parts[1]) >= rows):
                        print(f"FAIL drc-coverage: {args.not_covered_before}: unreadable window {token!r}")
                        return 1
                    earlier_missing.add((int(parts[0]), int(parts[1])))
        if not earlier_missing:
            print(f"FAIL drc-coverage: {args.not_covered_before} lists no window")
            return 1
        covered = {(column, row) for column in range(columns) for row in range(rows)} - earlier_missing
        print(f"drc-coverage: earlier runs ({args.not_covered_before}): {len(covered)} of {columns * rows} covered")
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            print(f"FAIL drc-coverage: no window files in {run}/drc")
            failed = True
            continue
        cells = set()
        for path in files:
            cell = window_cell(path, columns, rows, *args.die)
            if cell is None:
                print(f"FAIL drc-coverage: {path} has no clipped shapes to place it by")
                failed = True
                continue
            cells.add(cell)
        new = cells - covered
        covered |= cells
        print(f"drc-coverage: {run}: {len(files)} windows, {len(cells)} distinct, {len(new)} new, "
              f"{len(covered)} of {columns * rows} covered")
    missing = sorted((column, row) for column in range(columns) for row in range(rows) if (column, row) not in covered)
    print(f"drc-coverage: {len(covered)} of {columns * rows} windows ({100.0 * len(covered) / (columns * rows):.1f}%)")
    if missing:
        print("drc-coverage: not covered (column, row): " + " ".join(f"{c},{r}" for c, r in missing))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
