#!/usr/bin/env python3
# ====================================================================
# stream_gds.py
# Final DEF merged with the kit's cell layouts
# ====================================================================

import os
import re
import sys

import klayout.db as db

EMPTY_ALLOWED = re.compile(r"fake(ram|regfile)_.*")


def macro_names(lef_path):
    with open(lef_path) as handle:
        return {match.group(1) for match in re.finditer(r"^\s*MACRO\s+(\S+)", handle.read(), re.M)}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: stream_gds.py FINAL.def OUT.gds")
    def_path, gds_path = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Libraries
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, "lef", f"{macro}.lef")
             for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
    gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

    # The layer map and reader settings come from the platform's
    # technology file. Its LEF path is relative to the DEF's folder, so
    # the list is replaced by absolute paths to keep the signal vias.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.produce_regions = False
    config.produce_placement_blockages = False

    layout = db.Layout()
    layout.read(def_path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"stream_gds: the DEF gave {len(tops)} top cells")
    top = tops[0]

    # Abstracts out, kit layouts in
    masters = set()
    for lef in lefs[1:]:
        masters |= macro_names(lef)
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in gds_files:
        layout.read(path, merge)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Every placed master must have a layout, the abstract macros aside
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in masters and cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: no layout for {len(empty)} masters, such as {', '.join(sorted(empty)[:5])}")

    layout.write(gds_path)
    print(f"gds: {gds_path} with {len(list(top.called_cells()))} cells under {top.name}, dbu {layout.dbu} um")


if __name__ == "__main__":
    main()
