#!/usr/bin/env python3
# ====================================================================
# splice.py
# Routed change nets spliced into the patched DEF
# ====================================================================

import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- ") and start is None:
            start = index
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            entries[name] = (start, index)
            start = None
    return entries


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: splice.py PATCHED.def ROUTED_SCRATCH.def NETS.txt OUT.def")
    patched_path, scratch_path, nets_path, out_path = sys.argv[1:]

    with open(nets_path) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    with open(patched_path) as handle:
        patched = handle.readlines()
    with open(scratch_path) as handle:
        scratch = handle.readlines()

    patched_entries = net_entries(patched)
    scratch_entries = net_entries(scratch)
    missing = [name for name in touched if name not in patched_entries or name not in scratch_entries]
    if missing:
        sys.exit(f"splice: nets missing from a DEF: {' '.join(missing)}")

    # Replaced from the last entry up, so earlier line numbers hold
    replaced = sorted(touched, key=lambda name: patched_entries[name][0], reverse=True)
    for name in replaced:
        start, end = patched_entries[name]
        scratch_start, scratch_end = scratch_entries[name]
        patched[start:end + 1] = scratch[scratch_start:scratch_end + 1]

    with open(out_path, "w") as handle:
        handle.writelines(patched)
    print(f"splice: {len(touched)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()
