#!/usr/bin/env python3
# ====================================================================
# check_short_gaps.py
# Metal spacing at short edges over the whole die
# ====================================================================

import argparse
import sys

import klayout.db as db

# Stream layers of the kit's layer map
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M8": 80, "M9": 90}

# Spacing rules of the kit's design rule manual that depend on edge
# length, as (rule, first edge class, second edge class, space in nm).
# Edge classes are length ranges in nm, lower bound included.
LOWER_CLASSES = {"short": (0, 36.25), "long": (36.25, None), "tip": (0, 24), "middle": (24, 36.25)}
UPPER_CLASSES = {"short": (0, 80), "long": (80, None), "middle": (60, 80), "any": (0, None)}
LOWER_RULES = [
    ("S.2", "short", "long", 25),
    ("S.3", "middle", "middle", 27),
    ("S.4", "tip", "tip", 31),
    ("S.5", "middle", "tip", 31),
]
UPPER_RULES = [
    ("S.2", "short", "long", 43),
    ("S.3", "short", "short", 46),
    ("S.4", "middle", "any", 60),
]
LAYER_RULES = {
    "M1": (LOWER_CLASSES, LOWER_RULES),
    "M2": (LOWER_CLASSES, LOWER_RULES),
    "M3": (LOWER_CLASSES, LOWER_RULES),
    "M8": (UPPER_CLASSES, UPPER_RULES),
    "M9": (UPPER_CLASSES, UPPER_RULES),
}
PLACES_SHOWN = 10


def read_layers(layout, top):
    regions = {}
    for name, gds_layer in GDS_LAYERS.items():
        region = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == gds_layer:
                region.insert(top.begin_shapes_rec(index))
        # Net names ride on the shapes as properties, and shapes with
        # different properties would not merge
        region.remove_properties()
        region.merge()
        regions[name] = region
    return regions


def edge_class(edges, bounds, dbu):
    low, high = bounds
    low_dbu = int(round(low / 1000.0 / dbu))
    high_dbu = 10 ** 12 if high is None else int(round(high / 1000.0 / dbu))
    return edges.with_length(low_dbu, high_dbu, False)


def check(gds_path):
    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"MISS {gds_path} has {len(tops)} top cells")
        return 1
    dbu = layout.dbu
    regions = read_layers(layout, tops[0])

    failed = False
    for layer, (classes, rules) in LAYER_RULES.items():
        region = regions[layer]
        if region.is_empty():
            print(f"MISS no shapes on {layer}")
            failed = True
            continue
        edges = region.edges()
        by_class = {name: edge_class(edges, bounds, dbu) for name, bounds in classes.items()}
        for rule, first, second, space_nm in rules:
            space = int(round(space_nm / 1000.0 / dbu))
            if first == second:
                pairs = by_class[first].space_check(space, False, db.Metrics.Projection)
            else:
                pairs = by_class[first].separation_check(by_class[second], space, False, db.Metrics.Projection)
            count = pairs.count()
            least = min((pair.distance() for pair in pairs.each()), default=None)
            least_text = "" if least is None else f", least {least * dbu * 1000:.1f} nm"
            verdict = "MISS" if count else "FIGURE"
            failed |= count > 0
            print(f"{verdict} {layer}.{rule} {count} gaps under {space_nm} nm "
                  f"({first} edge to {second} edge{least_text})")
            for number, pair in enumerate(pairs.each()):
                if number == PLACES_SHOWN:
                    print(f"  and {count - PLACES_SHOWN} more")
                    break
                centre = pair.bbox().center()
                print(f"  ({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) um, {pair.distance() * dbu * 1000:.1f} nm")
    return 1 if failed else 0


# A copy with one M3 pad 20 nm beside an M3 wire, in the die's margin
# north of the core, for the check's failing run
def copy_with_gap(gds_path, out_path):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cells()[0]
    m3 = layout.layer(GDS_LAYERS["M3"], 0)
    wire = db.DBox(117.500, 157.700, 117.518, 158.200)
    pad = db.DBox(117.538, 157.933, 117.618, 157.967)
    margin = db.Region(db.DBox(117.400, 157.600, 117.700, 158.300).to_itype(layout.dbu))
    present = db.Region(top.begin_shapes_rec(m3)) & margin
    if not present.is_empty():
        print(f"MISS the margin of {gds_path} holds M3 shapes")
        return 1
    top.shapes(m3).insert(wire)
    top.shapes(m3).insert(pad)
    layout.write(out_path)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check_command = commands.add_parser("check", help="measure the gaps of a GDS")
    check_command.add_argument("gds")
    copy_command = commands.add_parser("copy-with-gap", help="write a copy with one gap under the rule")
    copy_command.add_argument("gds")
    copy_command.add_argument("out")
    args = parser.parse_args()
    if args.command == "check":
        return check(args.gds)
    return copy_with_gap(args.gds, args.out)


if __name__ == "__main__":
    sys.exit(main())
