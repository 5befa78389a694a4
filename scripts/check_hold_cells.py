#!/usr/bin/env python3
# ====================================================================
# check_hold_cells.py
# Hold repair cells of a netlist against their bound
# ====================================================================

import re
import sys
from collections import Counter

HOLD_CELL_LIMIT = 2000

# Hold repair names each cell it inserts holdN
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(hold\d+)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")


def main():
    if len(sys.argv) != 2:
        print("usage: check_hold_cells.py NETLIST")
        return 1
    netlist = sys.argv[1]
    try:
        with open(netlist) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"MISS cannot read {netlist}: {error}")
        return 1

    modules = [match.group(1) for match in map(MODULE.match, lines) if match]
    if not modules:
        print(f"MISS no module in {netlist}")
        return 1

    masters = Counter()
    names = set()
    for line in lines:
        match = INSTANCE.match(line)
        if match:
            masters[match.group(1)] += 1
            names.add(match.group(2))
    count = sum(masters.values())
    if len(names) != count:
        print(f"MISS {count - len(names)} hold cell names appear twice in {netlist}")
        return 1

    print(f"netlist: {netlist}, top {modules[-1]}")
    for master, number in sorted(masters.items()):
        print(f"  {master:<24} {number:6d}")
    print(f"FIGURE hold_cells {count}")
    if count > HOLD_CELL_LIMIT:
        print(f"MISS {count} hold cells, bound {HOLD_CELL_LIMIT}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
