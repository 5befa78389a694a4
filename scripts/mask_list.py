#!/usr/bin/env python3
# ====================================================================
# mask_list.py
# GDS layers changed between a base and its ECO
# ====================================================================

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_CHANGE = re.compile(r"^(M[1-7]|V[1-6])$")


class InputError(Exception):
    pass


# --------------------------------------------------------------------
# Platform layer map
# --------------------------------------------------------------------

def read_layer_names():
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout")
    short = {}
    described = {}
    try:
        technology = ElementTree.parse(os.path.join(folder, "asap7.lyt"))
        properties = ElementTree.parse(os.path.join(folder, "asap7.lyp"))
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"platform layer map: {error}")

    for text in technology.iterfind(".//lefdef/layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text.text or ""):
            short[(int(layer), int(datatype))] = name

    for entry in properties.iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source", ""))
        name = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)", entry.findtext("name", ""))
        if source and name:
            described[(int(source[1]), int(source[2]))] = name[1].strip()

    if not any(METAL_CHANGE.match(name) for name in short.values()):
        raise InputError("platform layer map names no routing layer")
    return short, described


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")
    if len(layout.top_cells()) != 1:
        raise InputError(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def has_shapes(layout, cell_index, layer_index, texts):
    below = layout.begin_shapes(cell_index, layer_index)
    below.shape_flags = db.Shapes.STexts if texts else db.Shapes.SAll & ~db.Shapes.STexts
    return not below.at_end()


# --------------------------------------------------------------------
# Structural difference per layer
# --------------------------------------------------------------------

# LayoutDiff walks both hierarchies cell by cell, so the unchanged
# cells cost little. A difference in the top cell is kept as a window
# for the XOR. A difference inside a child cell repeats at every
# placement, so that layer is compared whole.
class Differences:
    def __init__(self, base, eco):
        self.base = base
        self.shapes = collections.Counter()
        self.texts = collections.Counter()
        self.windows = collections.defaultdict(db.Region)
        self.whole = set()
        self.contents = {}
        self.cell = None
        self.layer = None

        diff = db.LayoutDiff()
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(self.begin_layer)
        for kind in ("polygon", "box", "path", "text"):
            for side in ("a", "b"):
                getattr(diff, f"on_{kind}_in_{side}_only")(self.text if kind == "text" else self.shape)
        diff.on_instance_in_a_only(lambda instance, prop_id: self.instance(base, instance))
        diff.on_instance_in_b_only(lambda instance, prop_id: self.instance(eco, instance))

        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
                 | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
                 | db.LayoutDiff.DontSummarizeMissingLayers)
        diff.compare(base.top_cell(), eco.top_cell(), flags)

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def mark(self, layer, box):
        if self.cell == self.base.top_cell().name:
            self.windows[layer].insert(box.enlarged(1, 1))
        else:
            self.whole.add(layer)

    def shape(self, shape, prop_id):
        self.shapes[self.layer] += 1
        self.mark(self.layer, shape.bbox())

    def text(self, text, prop_id):
        self.texts[self.layer] += 1

    def instance(self, layout, instance):
        key = (id(layout), instance.cell_index)
        if key not in self.contents:
            self.contents[key] = [(layout.get_info(index), has_shapes(layout, instance.cell_index, index, True),
                                   has_shapes(layout, instance.cell_index, index, False))
                                  for index in layout.layer_indexes()]
        for info, texts, shapes in self.contents[key]:
            layer = (info.layer, info.datatype)
            if texts:
                self.texts[layer] += instance.size()
            if shapes:
                self.shapes[layer] += instance.size()
                self.mark(layer, instance.bbox(layout))

    # Shapes away from every window are common to both files, so the
    # XOR inside the windows is the XOR of the whole layer.
    def xor_area(self, eco, layer, store):
        if not self.shapes[layer]:
            return 0.0

        def region(layout):
            index = layout.find_layer(*layer)
            if index is None:
                return db.Region()
            if layer in self.whole:
                return db.Region(layout.top_cell().begin_shapes_rec(index), store)
            window = self.windows[layer].merged()
            return db.Region(db.RecursiveShapeIterator(layout, layout.top_cell(), index, window, False))

        dbu = self.base.dbu
        return (region(self.base) ^ region(eco)).area() * dbu * dbu


# --------------------------------------------------------------------
# Mask list
# --------------------------------------------------------------------

def mask_list(base, eco, short, described, threads):
    if base.top_cell().name != eco.top_cell().name:
        raise InputError(f"top cells differ: {base.top_cell().name} and {eco.top_cell().name}")
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise InputError(f"database units differ: {base.dbu} and {eco.dbu}")

    metal = {layer for layer, name in short.items() if METAL_CHANGE.match(name)}
    differences = Differences(base, eco)
    store = db.DeepShapeStore()
    store.threads = threads

    layers = sorted({(info.layer, info.datatype)
                     for layout in (base, eco)
                     for info in map(layout.get_info, layout.layer_indexes())})
    lines = [f"# {'layer':<8} {'map':<10} {'description':<18} {'set':<6} {'result':<8} "
             f"{'xor_um2':>12} {'shapes':>8}"]
    failures = []
    for layer in layers:
        area = differences.xor_area(eco, layer, store)
        count = differences.shapes[layer] + differences.texts[layer]

        # Shapes that differ but leave the XOR empty (a redundant or
        # refractured shape) do not change the mask
        if area > 0.0 or differences.texts[layer]:
            result = "changed"
        elif count:
            result = "covered"
        else:
            result = "same"

        kind = "metal" if layer in metal else "base"
        number = f"{layer[0]}/{layer[1]}"
        lines.append(f"{number:<10} {short.get(layer, '-'):<10} {described.get(layer, '-'):<18} "
                     f"{kind:<6} {result:<8} {area:>12.6f} {count:>8}")
        # A base layer fails on any edit, even one the mask hides
        if kind == "base" and result != "same":
            name = short.get(layer) or described.get(layer, "unnamed")
            failures.append(f"FAIL base layer {number} ({name}) {result}: "
                            f"xor {area:.6f} um2, {count} shapes")

    return lines + (failures or ["PASS no base layer differs"]), bool(failures)


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers whose shapes differ.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Unreadable input exits 2, a changed base layer exits 1
    try:
        for path in (args.base, args.eco):
            if not os.path.isfile(path) or not os.access(path, os.R_OK):
                raise InputError(f"cannot read {path}")
        short, described = read_layer_names()
        base = read_gds(args.base)
        eco = read_gds(args.eco)
        lines, failed = mask_list(base, eco, short, described, args.threads)
    except InputError as error:
        print(f"mask_list: {error}", file=sys.stderr)
        return 2

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
