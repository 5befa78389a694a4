#!/usr/bin/env python3
# ====================================================================
# hold_summary.py
# Summary tables of the hold buffer endpoints
# ====================================================================

import argparse
import collections
import sys

COLUMNS = (
    "endpoint", "class", "path_end", "path_end_class", "unit", "x_um", "y_um", "bin",
    "buffers", "buffer_delay_ps", "slack_ps", "launch_ps", "capture_ps", "skew_ps",
    "crpr_ps", "uncertainty_ps", "unbuffered_slack_ps", "cause",
)
NUMBERS = ("x_um", "y_um", "buffers", "buffer_delay_ps", "slack_ps", "capture_ps",
           "crpr_ps", "uncertainty_ps", "unbuffered_slack_ps")
CLASSES = ("scan_in", "data", "macro", "gate_ena", "port", "other")
CAUSES = ("skew", "margin", "intrinsic")


class InputError(Exception):
    pass


def read_endpoints(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise InputError(f"{path}: empty file")
    header = lines[0].split("\t")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise InputError(f"{path}: missing columns {', '.join(missing)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        row = dict(zip(header, fields))
        for name in NUMBERS:
            try:
                row[name] = float(row[name])
            except ValueError:
                raise InputError(f"{path}:{number}: {name} '{row[name]}' is not a number")
        row["skew_ps"] = None if row["skew_ps"] == "-" else float(row["skew_ps"])
        if row["class"] not in CLASSES or row["path_end_class"] not in CLASSES:
            raise InputError(f"{path}:{number}: unknown class '{row['class']}'")
        if row["cause"] not in CAUSES:
            raise InputError(f"{path}:{number}: unknown cause '{row['cause']}'")
        try:
            column, grid_row = (int(part) for part in row["bin"].split(","))
        except ValueError:
            raise InputError(f"{path}:{number}: bin '{row['bin']}' does not parse")
        row["bin"] = (column, grid_row)
        rows.append(row)
    if not rows:
        raise InputError(f"{path}: no endpoints")
    return rows


def table(title, header, body, note=None):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *body)]
    print(title)
    print("  " + "  ".join(f"{item:>{width}}" for item, width in zip(header, widths)))
    print("  " + "  ".join("-" * width for width in widths))
    for line in body:
        print("  " + "  ".join(f"{item:>{width}}" for item, width in zip(line, widths)))
    if note:
        print("  " + note)
    print()


def mean(values):
    values = [value for value in values if value is not None]
    return f"{sum(values) / len(values):.1f}" if values else "-"


def group_rows(rows, key, order=None):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row[key]].append(row)
    names = order or sorted(groups, key=lambda name: -len(groups[name]))
    return [(name, groups[name]) for name in names if name in groups]


def summary_line(name, group):
    causes = collections.Counter(row["cause"] for row in group)
    return [name, len(group), int(sum(row["buffers"] for row in group)),
            mean(row["buffer_delay_ps"] for row in group),
            mean(row["skew_ps"] for row in group),
            mean(row["unbuffered_slack_ps"] for row in group)] + [causes[cause] for cause in CAUSES]


def main():
    parser = argparse.ArgumentParser(description="Summarize the hold buffer endpoint table.")
    parser.add_argument("endpoints", help="per-endpoint TSV of the hold buffer script")
    parser.add_argument("--units", type=int, default=20, help="units listed (default 20)")
    arguments = parser.parse_args()

    try:
        rows = read_endpoints(arguments.endpoints)
    except (InputError, OSError) as error:
        print(f"hold_summary: {error}", file=sys.stderr)
        return 1

    header = ["", "endpoints", "buffers", "delay ps", "skew ps", "unbuffered ps"] + list(CAUSES)

    # Totals
    table("Hold buffer endpoints", header, [summary_line("all", rows)],
          "Buffers are counted per endpoint, so a buffer shared by several endpoints counts in each.")

    # Endpoint class
    body = [summary_line(name, group) for name, group in group_rows(rows, "class", CLASSES)]
    table("By endpoint class", header, body)

    others = [row for row in rows if row["class"] == "other"]
    if others:
        body = [summary_line(name, group) for name, group in group_rows(others, "path_end_class", CLASSES)]
        table("Endpoints of class other, by the class of the path's end", header, body)

    # Cause
    body = [summary_line(name, group) for name, group in group_rows(rows, "cause", CAUSES)]
    raw_met = sum(1 for row in rows if row["unbuffered_slack_ps"] + row["uncertainty_ps"] >= 0.0)
    table("By cause", header, body,
          f"{raw_met} endpoints would meet hold without the buffers and without uncertainty.")

    # Unit
    groups = group_rows(rows, "unit")
    body = [summary_line(name, group) for name, group in groups[:arguments.units]]
    rest = [row for _, group in groups[arguments.units:] for row in group]
    if rest:
        body.append(summary_line(f"{len(groups) - arguments.units} other units", rest))
    table("By unit", header, body)

    # Place
    counts = collections.Counter(row["bin"] for row in rows)
    columns = max(column for column, _ in counts) + 1
    grid_rows = max(grid_row for _, grid_row in counts) + 1
    body = [[f"row {grid_row}"] + [counts[(column, grid_row)] for column in range(columns)]
            for grid_row in reversed(range(grid_rows))]
    table("By place (endpoints per bin of the core, north at the top, west on the left)",
          [""] + [f"col {column}" for column in range(columns)], body)

    # Chain length
    lengths = collections.Counter(min(int(row["buffers"]), 5) for row in rows)
    body = [[f"{length}+" if length == 5 else str(length), lengths[length],
             int(sum(row["buffers"] for row in rows if min(int(row["buffers"]), 5) == length))]
            for length in sorted(lengths)]
    long_chains = sum(1 for row in rows if row["buffers"] >= 2)
    table("By buffers in front of the endpoint", ["buffers", "endpoints", "buffers total"], body,
          f"{long_chains} endpoints have two or more buffers, where one delay cell could serve.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
