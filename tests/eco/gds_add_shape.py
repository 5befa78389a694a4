#!/usr/bin/env python3
# ====================================================================
# gds_add_shape.py
# Copy of a GDS with one box added in its top cell
# ====================================================================

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: gds_add_shape.py IN.gds OUT.gds LAYER/DATATYPE X1,Y1,X2,Y2 (um)")
    source, target, layer_text, box_text = sys.argv[1:]
    layer, datatype = (int(value) for value in layer_text.split("/"))
    x1, y1, x2, y2 = (float(value) for value in box_text.split(","))

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))
    layout.write(target)
    print(f"gds_add_shape: {target} with a box on {layer}/{datatype} at {box_text} um")


if __name__ == "__main__":
    main()
