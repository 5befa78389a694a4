#!/usr/bin/env python3
# ====================================================================
# ir_map.py
# Small PNG map of static drop over the block
# ====================================================================

import argparse
import csv
import struct
import zlib

import numpy

BIN_UM = 1.5
SCALE = 2


def colour(fraction):
    """Blue through green and yellow to red, as fraction goes 0 to 1."""
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


# Five-by-seven glyphs for the scale's labels, one string per row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
}


def draw_text(pixels, text, top, left, size):
    for index, character in enumerate(text):
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * size
                    x = left + (index * 6 + column) * size
                    pixels[y:y + size, x:x + size] = (0, 0, 0)


def text_width(text, size):
    return (len(text) * 6 - 1) * size


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("output")
    parser.add_argument("--supply", type=float, required=True, help="net voltage in V (0 for ground)")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--full-scale", type=float, required=True, help="drop in mV shown as red")
    args = parser.parse_args()

    columns = int(args.die[0] / BIN_UM) + 1
    rows = int(args.die[1] / BIN_UM) + 1
    worst = numpy.full((rows, columns), numpy.nan)
    with open(args.voltage_csv) as handle:
        for row in csv.DictReader(handle):
            drop = abs(float(row["Voltage"]) - args.supply) * 1000
            column = int(float(row["X location"]) / BIN_UM)
            line = rows - 1 - int(float(row["Y location"]) / BIN_UM)
            if numpy.isnan(worst[line, column]) or drop > worst[line, column]:
                worst[line, column] = drop

    # Bins with no pin of the net stay grey, and a scale bar runs along
    # the bottom from zero to the full-scale drop, labelled in mV
    pixels = numpy.full((rows + 4, columns, 3), 200)
    for line in range(rows):
        for column in range(columns):
            if not numpy.isnan(worst[line, column]):
                pixels[line, column] = colour(min(worst[line, column] / args.full_scale, 1.0))
    for column in range(columns):
        pixels[rows + 1:, column] = colour(column / (columns - 1))
    pixels = numpy.kron(pixels, numpy.ones((SCALE, SCALE, 1)))

    size = 2
    labels = numpy.full((2 + 7 * size + 2, pixels.shape[1], 3), 255)
    width = pixels.shape[1]
    middle = f"{args.full_scale / 2:.1f}"
    right = f"{args.full_scale:.1f} mV"
    draw_text(labels, "0", 2, 0, size)
    draw_text(labels, middle, 2, (width - text_width(middle, size)) // 2, size)
    draw_text(labels, right, 2, width - text_width(right, size), size)
    write_png(args.output, numpy.concatenate((pixels, labels)))
    print(f"{args.output}: worst {numpy.nanmax(worst):.1f} mV, red at {args.full_scale:.1f} mV")


if __name__ == "__main__":
    main()
