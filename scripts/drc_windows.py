#!/usr/bin/env python3
# ====================================================================
# drc_windows.py
# Sign-off DRC windows that hold the grid margin's straps
# ====================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db

# Stream layers of the straps' metals in the kit's layer map
GDS_LAYERS = {"M5": 50, "M7": 70}


# A window's stream holds every shape that touches the window, whole,
# so a strap is in a window when its rectangle is in the stream
def window_straps(drc_dir):
    windows = {}
    for path in glob.glob(os.path.join(drc_dir, "window*.gds")):
        number = int(re.search(r"window(\d+)\.gds$", path).group(1))
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        rectangles = set()
        for name, gds_layer in GDS_LAYERS.items():
            index = layout.find_layer(gds_layer, 0)
            if index is None:
                continue
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                box = iterator.shape().dbbox().transformed(iterator.dtrans())
                rectangles.add((name, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
                iterator.next()
        windows[number] = rectangles
    return windows


def read_shapes(path):
    shapes = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            part, net, layer, x_min, y_min, x_max, y_max = line.split()
            shapes.append((part, net, layer, float(x_min), float(y_min), float(x_max), float(y_max)))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drc_dir", help="drc folder of a sign-off run")
    parser.add_argument("shapes", help="4_grid_shapes.txt of the grid margin stage")
    args = parser.parse_args()

    windows = window_straps(args.drc_dir)
    shapes = read_shapes(args.shapes)
    if not windows or not shapes:
        print(f"no windows in {args.drc_dir} or no shapes in {args.shapes}")
        return 1

    print(f"{len(windows)} windows")
    counts = {"pair": [0, 0], "stack": [0, 0]}
    for part, net, layer, x_min, y_min, x_max, y_max in shapes:
        key = (layer, round(x_min, 3), round(y_min, 3), round(x_max, 3), round(y_max, 3))
        held = [number for number, rectangles in sorted(windows.items()) if key in rectangles]
        counts[part][0] += 1
        counts[part][1] += bool(held)
        where = ", ".join(str(number) for number in held)
        print(f"{part:5s} {net:7s} {layer} ({x_min:.3f}, {y_min:.3f}) - ({x_max:.3f}, {y_max:.3f}): {where or 'none'}")
    for part, (total, held) in counts.items():
        print(f"{part}: {held} of {total} straps in a window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
