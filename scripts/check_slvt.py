#!/usr/bin/env python3
# ====================================================================
# check_slvt.py
# SLVT share of the cells in a netlist
# ====================================================================

import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 35.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
FLAVOURS = ("_ASAP7_75t_SL", "_ASAP7_75t_SRAM", "_ASAP7_75t_L", "_ASAP7_75t_R")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)$")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")


def main():
    if len(sys.argv) != 2:
        print("usage: check_slvt.py NETLIST")
        return 1
    netlist = sys.argv[1]
    try:
        with open(netlist) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"MISS cannot read {netlist}: {error}")
        return 1

    modules = {m.group(1) for m in map(MODULE.match, lines) if m}
    flavours = Counter()
    physical = Counter()
    for line in lines:
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS or match.group(1) in modules:
            continue
        master, rest = match.group(1), match.group(3)

        # Taps and fillers have no pins to connect, and are no cells
        # of the logic whose share is limited.
        if rest.strip().startswith(");"):
            physical[master] += 1
            continue
        flavour = next((f for f in FLAVOURS if master.endswith(f)), "macro or other")
        flavours[flavour] += 1

    cells = sum(flavours.values())
    if cells == 0:
        print(f"MISS no cells found in {netlist}")
        return 1

    print(f"netlist {netlist}: {cells} cells, {sum(physical.values())} physical-only cells left out")
    for flavour, count in flavours.most_common():
        print(f"  {flavour.lstrip('_'):<20} {count:>8}  {100.0 * count / cells:6.2f}%")
    share = 100.0 * flavours[SLVT_SUFFIX] / cells
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > SLVT_LIMIT_PCT:
        print(f"MISS SLVT share {share:.2f}% is over the {SLVT_LIMIT_PCT:.0f}% limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
