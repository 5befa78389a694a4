#!/usr/bin/env python3
# ====================================================================
# cells_by_step.py
# Cells of a final DEF by the step that added them
# ====================================================================

import re
import sys
from collections import Counter

# Name patterns that each step of the flow gives its cells, in the order
# in which they are tried
STEPS = [
    ("fill and taps", lambda name, master: master.startswith(("FILLER", "TAPCELL"))),
    ("spares", lambda name, master: name.startswith("spare_")),
    ("clock tree buffers", lambda name, master: name.startswith("clkbuf_")),
    ("hold cells", lambda name, master: re.match(r"hold\d+$", name)),
    ("setup repair buffers (rebuffer)", lambda name, master: re.match(r"rebuffer\d+$", name)),
    ("repair remapped gates (remap)", lambda name, master: re.match(r"remap\d+$", name)),
    ("ports, scan and slew buffers",
     lambda name, master: re.match(r"(input|output|load_slew)\d+$|scan_(in|out_buffer|out_gate)", name)),
    ("netlist cells (hierarchical names)", lambda name, master: re.search(r"[.$\\]", name)),
    ("other cells at the top", lambda name, master: True),
]


def main():
    if len(sys.argv) != 2:
        print("usage: cells_by_step.py FINAL.def")
        return 1
    counts = Counter()
    inside = False
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if not match:
                continue
            name, master = match.groups()
            step = next(label for label, test in STEPS if test(name, master))
            counts[step] += 1
    if not counts:
        print(f"no components in {sys.argv[1]}")
        return 1
    for label, _ in STEPS:
        print(f"{label:40s} {counts[label]:8d}")
    placed = sum(count for label, count in counts.items() if label != "fill and taps")
    print(f"{'cells, fill and taps left out':40s} {placed:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
