#!/usr/bin/env python3
# ====================================================================
# compare_views.py
# Port timing arcs of two timing models side by side
# ====================================================================

import argparse
import re
import sys

BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")

# Arcs that a top level reads at its ports
ARC_TYPES = ("setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path")
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


# --------------------------------------------------------------------
# Liberty reading
# --------------------------------------------------------------------

# Every timing group of every pin, bus bits included, as a dictionary
# keyed by (pin, related pin, timing type, table) holding the table's
# first entry, which is the arc at the sharpest transition and the
# smallest load.
def read_arcs(path):
    arcs = {}
    stack = []
    pin = None
    timing = None
    table = None
    with open(path) as handle:
        text = handle.read()
    for token in re.finditer(r'([A-Za-z_]+)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_]+)\s*:\s*([^;]*);|values\s*\(([^;]*)\);', text):
        if token.group(1):
            kind, argument = token.group(1), token.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "pin":
                pin = argument
            elif kind == "timing":
                timing = {"related": "", "type": "combinational"}
            elif kind in TABLES and timing is not None:
                table = kind
        elif token.group(0) == "}":
            if not stack:
                continue
            kind = stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "timing":
                timing = None
            elif kind in TABLES:
                table = None
        elif token.group(3):
            if timing is not None and token.group(3) == "related_pin":
                timing["related"] = token.group(4).strip().strip('"')
            elif timing is not None and token.group(3) == "timing_type":
                timing["type"] = token.group(4).strip()
        elif token.group(5) is not None and pin and timing is not None and table:
            numbers = NUMBER.findall(token.group(5))
            if numbers:
                arcs[(pin, timing["related"], timing["type"], table)] = float(numbers[0])
    return arcs


def port_group(pin):
    match = BUS_BIT.match(pin)
    return match.group(1) if match else pin


# --------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Port timing arcs of two timing models side by side")
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    before = read_arcs(arguments.before)
    after = read_arcs(arguments.after)
    if not before or not after:
        print(f"MISS no timing arcs read from {arguments.before if not before else arguments.after}")
        return 1

    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    for key in only_before:
        print(f"MISS arc only in {arguments.before}: {' '.join(key)}")
    for key in only_after:
        print(f"MISS arc only in {arguments.after}: {' '.join(key)}")

    # Per port (bus bits together), arc type and table: the range of the
    # before and after values and the largest change of one bit
    groups = {}
    for key in sorted(set(before) & set(after)):
        pin, related, arc_type, table = key
        if arc_type not in ARC_TYPES:
            continue
        group = (port_group(pin), related, arc_type, table)
        entry = groups.setdefault(group, {"before": [], "after": [], "change": []})
        entry["before"].append(before[key])
        entry["after"].append(after[key])
        entry["change"].append(after[key] - before[key])

    header = f"{'port':<14} {'clock':<8} {'arc':<20} {'table':<16} {'before (ps)':>17} {'after (ps)':>17} {'change (ps)':>17}"
    print(header)
    print("-" * len(header))
    for (port, related, arc_type, table), entry in sorted(groups.items()):
        def span(values):
            low, high = min(values), max(values)
            return f"{low:.1f}" if abs(high - low) < 0.05 else f"{low:.1f} to {high:.1f}"
        print(f"{port:<14} {related:<8} {arc_type:<20} {table:<16} {span(entry['before']):>17} "
              f"{span(entry['after']):>17} {span(entry['change']):>17}")
    return 1 if only_before or only_after or not groups else 0


if __name__ == "__main__":
    sys.exit(main())
