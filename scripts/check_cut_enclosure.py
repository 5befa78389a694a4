#!/usr/bin/env python3
# ====================================================================
# check_cut_enclosure.py
# Cut enclosure from V3 to V7 over the whole die
# ====================================================================

import argparse
import sys

import klayout.db as db

# Stream layers of the kit's layer map
METALS = {"M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
CUTS = {"V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75}

# Enclosure on at least two opposite sides, in nm, by the metal below
# and the metal above each cut, from the kit's design rule manual
RULES = [
    ("V3.M4.EN.2", "V3", "M4", 11),
    ("V4.M4.EN.1", "V4", "M4", 11),
    ("V4.M5.EN.2", "V4", "M5", 11),
    ("V5.M5.EN.1", "V5", "M5", 11),
    ("V5.M6.EN.2", "V5", "M6", 11),
    ("V6.M6.EN.1", "V6", "M6", 11),
    ("V6.M7.EN.2", "V6", "M7", 11),
    ("V7.M7.EN.1", "V7", "M7", 11),
]
PLACES_SHOWN = 10


def read_layer(layout, top, gds_layer, merged):
    region = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == gds_layer:
            region.insert(top.begin_shapes_rec(index))
    region.remove_properties()
    if merged:
        region.merge()
    else:
        # Each cut is judged alone, so cuts that touch are not joined
        region.merged_semantics = False
    return region


def check(gds_path):
    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"MISS {gds_path} has {len(tops)} top cells")
        return 1
    top = tops[0]
    dbu = layout.dbu
    metals = {name: read_layer(layout, top, number, True) for name, number in METALS.items()}
    cuts = {name: read_layer(layout, top, number, False) for name, number in CUTS.items()}

    failed = False
    for rule, cut_name, metal_name, enclosure_nm in RULES:
        cut_region = cuts[cut_name]
        metal = metals[metal_name]
        if cut_region.is_empty() or metal.is_empty():
            print(f"MISS no shapes on {cut_name} or {metal_name}")
            failed = True
            continue
        enclosure = int(round(enclosure_nm / 1000.0 / dbu))
        # A cut fails when the metal holds neither its box widened on
        # both sides nor its box lengthened at both ends
        boxes = [cut.bbox() for cut in cut_region.each()]
        widened = db.Region([box.enlarged(enclosure, 0) for box in boxes])
        lengthened = db.Region([box.enlarged(0, enclosure) for box in boxes])
        widened.merged_semantics = False
        lengthened.merged_semantics = False
        bare_sides = {str(polygon.bbox().enlarged(-enclosure, 0)) for polygon in widened.not_inside(metal).each()}
        bare_ends = {str(polygon.bbox().enlarged(0, -enclosure)) for polygon in lengthened.not_inside(metal).each()}
        bad = [box for box in boxes if str(box) in bare_sides and str(box) in bare_ends]
        verdict = "MISS" if bad else "FIGURE"
        failed |= bool(bad)
        print(f"{verdict} {rule} {len(bad)} of {cut_region.count()} {cut_name} cuts with less than "
              f"{enclosure_nm} nm of {metal_name} on two opposite sides")
        for number, box in enumerate(sorted(bad, key=lambda item: (item.left, item.bottom))):
            if number == PLACES_SHOWN:
                print(f"  and {len(bad) - PLACES_SHOWN} more")
                break
            centre = box.center()
            print(f"  ({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) um")
    return 1 if failed else 0


# A copy with one V5 cut at the end of a strap of its own width, in the
# die's margin north of the core, for the check's failing run
def copy_with_bare_cut(gds_path, out_path):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cells()[0]
    margin = db.Region(db.DBox(116.900, 157.500, 118.300, 158.900).to_itype(layout.dbu))
    for name in ("M5", "V5", "M6"):
        number = METALS.get(name, CUTS.get(name))
        present = read_layer(layout, top, number, True) & margin
        if not present.is_empty():
            print(f"MISS the margin of {gds_path} holds {name} shapes")
            return 1
    top.shapes(layout.layer(METALS["M5"], 0)).insert(db.DBox(117.500, 157.700, 117.524, 158.200))
    top.shapes(layout.layer(METALS["M6"], 0)).insert(db.DBox(117.200, 157.912, 117.800, 158.200))
    top.shapes(layout.layer(CUTS["V5"], 0)).insert(db.DBox(117.500, 157.912, 117.524, 158.200))
    layout.write(out_path)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check_command = commands.add_parser("check", help="measure the cut enclosure of a GDS")
    check_command.add_argument("gds")
    copy_command = commands.add_parser("copy-with-bare-cut", help="write a copy with one cut under the rule")
    copy_command.add_argument("gds")
    copy_command.add_argument("out")
    args = parser.parse_args()
    if args.command == "check":
        return check(args.gds)
    return copy_with_bare_cut(args.gds, args.out)


if __name__ == "__main__":
    sys.exit(main())
