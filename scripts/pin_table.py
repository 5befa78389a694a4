#!/usr/bin/env python3
# ====================================================================
# pin_table.py
# Pin table of the block from a routed DEF
# ====================================================================

import argparse
import os
import re
import sys

SIDES = ("west", "south", "east", "north")

# DEF orientation as a map of a shape point (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
PAIR = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


# --------------------------------------------------------------------
# DEF reading
# --------------------------------------------------------------------

def read_pins(def_path):
    units = 1000.0
    die = None
    design = "?"
    pins = []
    text = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [tuple(map(int, pair)) for pair in PAIR.findall(line)]
                die = (corners[0][0], corners[0][1], corners[-1][0], corners[-1][1])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line.strip())
    if die is None or not text:
        sys.exit(f"{def_path}: no DIEAREA or no PINS section")

    for statement in " ".join(text).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        words = statement.split()
        name = words[1]
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "?"
        use = words[words.index("USE") + 1].lower() if "USE" in words else "signal"
        shapes = []
        for port in statement.split("+ PORT") if "+ PORT" in statement else [statement]:
            layers = re.findall(r"LAYER\s+(\S+)\s*(?:MASK\s+\d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orient]
            for layer, x1, y1, x2, y2 in layers:
                ax, ay = turn(int(x1), int(y1))
                bx, by = turn(int(x2), int(y2))
                shapes.append((layer, origin_x + min(ax, bx), origin_y + min(ay, by),
                               origin_x + max(ax, bx), origin_y + max(ay, by)))
        if shapes:
            pins.append({"name": name, "direction": direction, "use": use, "shapes": shapes})
    return design, units, die, pins


# --------------------------------------------------------------------
# Sides and positions
# --------------------------------------------------------------------

def side_of(shape, die):
    _, x1, y1, x2, y2 = shape
    centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
    distances = {
        "west": centre_x - die[0],
        "south": centre_y - die[1],
        "east": die[2] - centre_x,
        "north": die[3] - centre_y,
    }
    return min(distances, key=distances.get)


def position_along(shape, side):
    _, x1, y1, x2, y2 = shape
    return (y1 + y2) / 2 if side in ("west", "east") else (x1 + x2) / 2


def base_name(name):
    match = BUS_BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Neighbouring pins of one bus on one side form one row, so a bus that
# is split by other pins along the edge gets a row for each piece.
def signal_rows(pins, die, units):
    placed = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        shape = pin["shapes"][0]
        side = side_of(shape, die)
        placed.append((SIDES.index(side), position_along(shape, side), pin, shape, side))
    placed.sort(key=lambda entry: (entry[0], entry[1]))

    rows = []
    for _, position, pin, shape, side in placed:
        bus, bit = base_name(pin["name"])
        layer = shape[0]
        last = rows[-1] if rows else None
        if (last and bit is not None and last["bus"] == bus and last["side"] == side
                and last["layer"] == layer):
            last["bits"].append(bit)
            last["positions"].append(position / units)
            continue
        rows.append({"bus": bus, "bits": [] if bit is None else [bit], "side": side, "layer": layer,
                     "direction": pin["direction"], "positions": [position / units]})
    return rows


def bit_list(bits):
    bits = sorted(bits, reverse=True)
    if bits == list(range(bits[0], bits[-1] - 1, -1)):
        return f"[{bits[0]}:{bits[-1]}]"
    runs = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous - 1:
            previous = bit
            continue
        runs.append(str(start) if start == previous else f"{start}:{previous}")
        if bit is not None:
            start = previous = bit
    return "[" + ",".join(runs) + "]"


def supply_rows(pins, units):
    rows = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 / units for shape in pin["shapes"])
        widths = {round((shape[3] - shape[1]) / units, 3) for shape in pin["shapes"]}
        rows.append({"name": pin["name"], "layers": "/".join(layers), "count": len(centres),
                     "width": "/".join(f"{width:.3f}" for width in sorted(widths)),
                     "first": centres[0], "last": centres[-1],
                     "low": min(shape[2] for shape in pin["shapes"]) / units,
                     "high": max(shape[4] for shape in pin["shapes"]) / units})
    return rows


# --------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------

def rst_table(title, header, body):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             rule]
    for row in body:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# --------------------------------------------------------------------
# Pin shapes
# --------------------------------------------------------------------

# One line a signal pin: name, layer, direction and the shape's corners
# in um, sorted by name, so two layouts compare line by line.
def shape_lines(pins, units):
    lines = []
    for pin in sorted(pins, key=lambda entry: entry["name"]):
        if pin["use"] in ("power", "ground"):
            continue
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            lines.append(f"{pin['name']} {layer} {pin['direction']} "
                         f"{x1 / units:.3f} {y1 / units:.3f} {x2 / units:.3f} {y2 / units:.3f}")
    return lines


def read_shape_file(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def compare_shapes(layout_lines, released_lines, released_path):
    layout_set, released_set = set(layout_lines), set(released_lines)
    missing = sorted(released_set - layout_set)
    extra = sorted(layout_set - released_set)
    for line in missing:
        print(f"MISS released pin not in the layout: {line}")
    for line in extra:
        print(f"MISS layout pin not released: {line}")
    print(f"pins: {len(layout_lines)} in the layout, {len(released_lines)} in {released_path}, "
          f"{len(missing) + len(extra)} differences")
    return 1 if missing or extra or not layout_lines else 0


def main():
    parser = argparse.ArgumentParser(description="Pin table of a block from its routed DEF")
    parser.add_argument("layout_def")
    parser.add_argument("--shapes", action="store_true", help="print every signal pin's shape")
    parser.add_argument("--compare", metavar="SHAPES", help="compare the pin shapes with a shape file")
    arguments = parser.parse_args()

    design, units, die, pins = read_pins(arguments.layout_def)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units

    if arguments.compare:
        return compare_shapes(shape_lines(pins, units), read_shape_file(arguments.compare), arguments.compare)
    if arguments.shapes:
        print(f"# Generated by scripts/pin_table.py --shapes from {os.path.basename(arguments.layout_def)}"
              f" (design {design}, die {width:.3f} x {height:.3f} um)")
        print("# pin layer direction x1 y1 x2 y2 (um)")
        print("\n".join(shape_lines(pins, units)))
        return 0

    print(f".. Generated by scripts/pin_table.py from {os.path.basename(arguments.layout_def)}"
          f" (design {design}, die {width:.3f} x {height:.3f} um)")
    print()

    body = []
    for row in signal_rows(pins, die, units):
        name = row["bus"] + (bit_list(row["bits"]) if row["bits"] else "")
        count = len(row["positions"])
        if count == 1:
            position = f"{row['positions'][0]:.3f}"
        else:
            position = f"{min(row['positions']):.3f} to {max(row['positions']):.3f} ({count} pins)"
        axis = "y" if row["side"] in ("west", "east") else "x"
        body.append([name, row["direction"], row["side"], row["layer"], f"{axis} = {position}"])
    print(rst_table("Signal pins", ["Pin", "Dir", "Side", "Layer", "Centre (um)"], body))
    print()

    body = []
    for row in supply_rows(pins, units):
        body.append([row["name"], row["layers"], row["count"], row["width"],
                     f"{row['first']:.3f} to {row['last']:.3f}", f"{row['low']:.3f} to {row['high']:.3f}"])
    print(rst_table("Supply pins", ["Net", "Layer", "Straps", "Width (um)", "x of centres (um)", "y (um)"],
                    body))
    return 0


if __name__ == "__main__":
    sys.exit(main())
