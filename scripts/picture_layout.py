#!/usr/bin/env python3
# ====================================================================
# picture_layout.py
# Small PNG of cell density, macros and power regions
# ====================================================================

import argparse
import glob
import os
import re
import struct
import sys
import zlib

WIDTH = 720
HEIGHT = 486
MARGIN = 3
BIN_UM = 1.0
FENCE_REGION = "DSP"
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP")

WHITE = (255, 255, 255)
ALWAYS_ON = (198, 232, 186)
CELL_INK = (52, 60, 80)
CELL_INK_MAX = 0.65
MACRO_FILL = (245, 178, 92)
MACRO_EDGE = (128, 64, 16)
LABEL = (60, 30, 8)
FENCE = (24, 72, 208)
MARK = (224, 16, 16)
DIE_EDGE = (96, 96, 96)

# --------------------------------------------------------------------
# Label font
# --------------------------------------------------------------------

# 5 x 8 glyphs, rows top to bottom, the last row for descenders
GLYPHS = {
    "0": ".###. #...# #..## #.#.# ##..# #...# .###. .....",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###. .....",
    "2": ".###. #...# ....# ...#. ..#.. .#... ##### .....",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###. .....",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#. .....",
    "5": "##### #.... ####. ....# ....# #...# .###. .....",
    "6": "..##. .#... #.... ####. #...# #...# .###. .....",
    "7": "##### ....# ...#. ..#.. .#... .#... .#... .....",
    "8": ".###. #...# #...# .###. #...# #...# .###. .....",
    "9": ".###. #...# #...# .#### ....# ...#. .##.. .....",
    "a": "..... ..... .###. ....# .#### #...# .#### .....",
    "b": "#.... #.... #.##. ##..# #...# #...# ####. .....",
    "c": "..... ..... .###. #.... #.... #...# .###. .....",
    "d": "....# ....# .##.# #..## #...# #...# .#### .....",
    "e": "..... ..... .###. #...# ##### #.... .###. .....",
    "f": "..##. .#..# .#... ###.. .#... .#... .#... .....",
    "g": "..... ..... .#### #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...# .....",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###. .....",
    "j": "...#. ..... ..##. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#. .....",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###. .....",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...# .....",
    "n": "..... ..... #.##. ##..# #...# #...# #...# .....",
    "o": "..... ..... .###. #...# #...# #...# .###. .....",
    "p": "..... ..... ####. #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #.... .....",
    "s": "..... ..... .###. #.... .###. ....# ####. .....",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##. .....",
    "u": "..... ..... #...# #...# #...# #..## .##.# .....",
    "v": "..... ..... #...# #...# #...# .#.#. ..#.. .....",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#. .....",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...# .....",
    "y": "..... ..... #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... ##### .....",
}
GLYPH_HEIGHT = 8
GLYPH_ADVANCE = 6


def fail(message):
    sys.exit(f"picture_layout.py: {message}")


# --------------------------------------------------------------------
# LEF and DEF reading
# --------------------------------------------------------------------

def read_lef_sizes(lef_dir):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    sizes[name] = [0.0, 0.0, ""]
                elif name and words[0] == "SIZE":
                    sizes[name][0:2] = float(words[1]), float(words[3])
                elif name and words[0] == "CLASS":
                    sizes[name][2] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
    if not sizes:
        fail(f"no MACRO in the LEF files of {lef_dir}")
    return sizes


def numbers_in_parentheses(words):
    return [int(float(word)) for word in words if re.fullmatch(r"-?[0-9.]+", word)]


def read_def(path):
    units = None
    die = None
    regions = {}
    rows_of_sites = []
    components = []
    declared = None
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = numbers_in_parentheses(words)
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[0] == "ROW":
                    rows_of_sites.append(site_row(words))
                elif words[0] == "REGIONS":
                    section = words[0]
                elif words[0] == "COMPONENTS":
                    section = words[0]
                    declared = int(words[1])
                continue

            if words[0] == "END" and words[1:2] == [section]:
                if section == "COMPONENTS":
                    break
                section = None
                continue

            statement += words
            if not statement[-1].endswith(";"):
                continue
            if section == "REGIONS":
                head = statement[:statement.index("+")] if "+" in statement else statement
                values = numbers_in_parentheses(head[2:])
                regions[statement[1]] = [tuple(values[i:i + 4]) for i in range(0, len(values) - 3, 4)]
            else:
                components.append(placed_component(statement))
            statement = []

    if units is None:
        fail(f"{path}: no UNITS")
    if die is None:
        fail(f"{path}: no DIEAREA")
    if declared is None:
        fail(f"{path}: no COMPONENTS")
    if len(components) != declared:
        fail(f"{path}: {len(components)} of {declared} COMPONENTS read")
    if not regions.get(FENCE_REGION):
        fail(f"{path}: no REGION named {FENCE_REGION}")
    return units, die, rows_of_sites, regions[FENCE_REGION], components


def site_row(words):
    numbers = [int(word) for word in words[3:] if word.lstrip("-").isdigit()]
    x, y, count_x, count_y, step_x, step_y = (numbers + [1, 1, 0, 0])[:6]
    return words[2], x, y, count_x, count_y, step_x, step_y


def placed_component(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[index + 2]), int(words[index + 3])
            return words[1], words[2], x, y, words[index + 5]
    return words[1], words[2], None, None, None


# --------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------

class Canvas:
    def __init__(self, die, units):
        self.die = die
        width_um = (die[2] - die[0]) / units
        height_um = (die[3] - die[1]) / units
        self.scale = min((WIDTH - 2 * MARGIN) / width_um, (HEIGHT - 2 * MARGIN) / height_um)
        self.left = (WIDTH - width_um * self.scale) / 2
        self.bottom = (HEIGHT + height_um * self.scale) / 2
        self.units = units
        self.rows = [bytearray(WHITE * WIDTH) for _ in range(HEIGHT)]

    def to_pixel(self, x, y):
        px = self.left + (x - self.die[0]) / self.units * self.scale
        py = self.bottom - (y - self.die[1]) / self.units * self.scale
        return px, py

    def to_layout(self, px, py):
        x = self.die[0] + (px + 0.5 - self.left) / self.scale * self.units
        y = self.die[1] + (self.bottom - py - 0.5) / self.scale * self.units
        return x, y

    def pixel_box(self, box, minimum=1):
        x0, y1 = self.to_pixel(box[0], box[1])
        x1, y0 = self.to_pixel(box[2], box[3])
        x0, y0 = round(x0), round(y0)
        x1, y1 = max(round(x1), x0 + minimum), max(round(y1), y0 + minimum)
        return max(x0, 0), max(y0, 0), min(x1, WIDTH), min(y1, HEIGHT)

    def put(self, px, py, colour):
        if 0 <= px < WIDTH and 0 <= py < HEIGHT:
            self.rows[py][3 * px:3 * px + 3] = bytes(colour)

    def fill(self, box, colour, minimum=1):
        x0, y0, x1, y1 = self.pixel_box(box, minimum)
        for py in range(y0, y1):
            self.rows[py][3 * x0:3 * x1] = bytes(colour) * (x1 - x0)

    def outline(self, box, colour, thickness=1):
        x0, y0, x1, y1 = self.pixel_box(box)
        for step in range(thickness):
            for px in range(x0, x1):
                self.put(px, y0 + step, colour)
                self.put(px, y1 - 1 - step, colour)
            for py in range(y0, y1):
                self.put(x0 + step, py, colour)
                self.put(x1 - 1 - step, py, colour)

    # Labels read bottom to top, because every macro stands upright
    def vertical_text(self, box, text, colour):
        x0, y0, x1, y1 = self.pixel_box(box)
        length = len(text) * GLYPH_ADVANCE - 1
        scale = 2 if (x1 - x0 >= 2 * GLYPH_HEIGHT + 4 and y1 - y0 >= 2 * length + 4) else 1
        left = (x0 + x1 - scale * GLYPH_HEIGHT) // 2
        base = (y0 + y1 + scale * length) // 2
        for position, character in enumerate(text):
            for row, bits in enumerate(GLYPHS.get(character, "").split()):
                for column, bit in enumerate(bits):
                    if bit != "#":
                        continue
                    along = position * GLYPH_ADVANCE + column
                    for dx in range(scale):
                        for dy in range(scale):
                            self.put(left + scale * row + dx, base - scale * along - dy, colour)

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        header = struct.pack(">IIBBBBB", WIDTH, HEIGHT, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(png_chunk(b"IHDR", header))
            out.write(png_chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(png_chunk(b"IEND", b""))


def png_chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


def blend(base, ink, amount):
    return tuple(round(b + (i - b) * amount) for b, i in zip(base, ink))


def short_name(instance):
    parts = [part for part in re.split(r"[./]", instance) if part != "u_macro"]
    parent = parts[-2] if len(parts) > 1 else parts[-1]
    digits = re.search(r"[0-9]*$", parts[-1]).group() if len(parts) > 1 else ""
    return parent.removeprefix("u_") + digits


def core_box(rows_of_sites, sizes, units):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows_of_sites:
        width, height = (value * units for value in sizes.get(site, (0, 0))[:2])
        boxes.append((x, y, x + max(count_x * step_x, width), y + max(count_y * step_y, height)))
    if not boxes:
        return None
    left, bottom, right, top = zip(*boxes)
    return min(left), min(bottom), max(right), max(top)


def cell_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw cell density, macros and the DSP fence of a DEF.")
    parser.add_argument("def_path", metavar="LAYOUT.def")
    parser.add_argument("png_path", metavar="OUT.png")
    parser.add_argument("--lef-dir", help="folder of the cell and macro LEFs")
    parser.add_argument("--mark", metavar="PREFIX", help="mark cells whose instance name starts with PREFIX")
    args = parser.parse_args()

    lef_dir = args.lef_dir
    if lef_dir is None:
        if "FLOW_HOME" not in os.environ:
            fail("give --lef-dir or set FLOW_HOME")
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    try:
        sizes = read_lef_sizes(lef_dir)
        units, die, rows_of_sites, fence, components = read_def(args.def_path)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the layout ({error})")

    # Sort components
    cells = []
    macros = []
    marked = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"{args.def_path}: component {name} has unknown master {master}")
        if x is None:
            continue
        width, height, lef_class = sizes[master]
        box = cell_box(x, y, orient, width * units, height * units)
        if lef_class.startswith("BLOCK"):
            macros.append((name, box))
        elif lef_class not in SKIPPED_CLASSES:
            cells.append(box)
            if args.mark and name.startswith(args.mark):
                marked.append(box)

    # Cell area per bin
    bin_size = BIN_UM * units
    columns = int((die[2] - die[0]) / bin_size) + 1
    rows = int((die[3] - die[1]) / bin_size) + 1
    density = [[0.0] * columns for _ in range(rows)]
    for x0, y0, x1, y1 in cells:
        x0, x1 = (x0 - die[0]) / bin_size, (x1 - die[0]) / bin_size
        y0, y1 = (y0 - die[1]) / bin_size, (y1 - die[1]) / bin_size
        for row in range(int(y0), min(int(y1 - 1e-9) + 1, rows)):
            overlap_y = min(y1, row + 1) - max(y0, row)
            for column in range(int(x0), min(int(x1 - 1e-9) + 1, columns)):
                density[row][column] += overlap_y * (min(x1, column + 1) - max(x0, column))

    # Background, always-on tint and density
    canvas = Canvas(die, units)
    core = core_box(rows_of_sites, sizes, units) or die
    die_x0, die_y0, die_x1, die_y1 = canvas.pixel_box(die)
    for py in range(die_y0, die_y1):
        pixel_row = canvas.rows[py]
        for px in range(die_x0, die_x1):
            x, y = canvas.to_layout(px, py)
            in_core = core[0] <= x < core[2] and core[1] <= y < core[3]
            in_fence = any(r[0] <= x < r[2] and r[1] <= y < r[3] for r in fence)
            base = ALWAYS_ON if in_core and not in_fence else WHITE
            row = min(int((y - die[1]) / bin_size), rows - 1)
            column = min(int((x - die[0]) / bin_size), columns - 1)
            amount = min(density[row][column], 1.0) * CELL_INK_MAX
            pixel_row[3 * px:3 * px + 3] = bytes(blend(base, CELL_INK, amount))

    # Macros, fence and marks
    for name, box in macros:
        canvas.fill(box, MACRO_FILL)
        canvas.outline(box, MACRO_EDGE)
        canvas.vertical_text(box, short_name(name), LABEL)
    for box in fence:
        canvas.outline(box, FENCE, thickness=3)
    for box in marked:
        canvas.fill(box, MARK, minimum=2)
    canvas.outline(die, DIE_EDGE)

    canvas.write_png(args.png_path)
    print(f"{args.png_path}: {WIDTH} x {HEIGHT}, {len(cells)} cells, {len(macros)} macros, "
          f"{len(marked)} marked")


if __name__ == "__main__":
    main()
