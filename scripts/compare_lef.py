#!/usr/bin/env python3
# ====================================================================
# compare_lef.py
# Abstract of one grade against another's
# ====================================================================

import argparse
import re
import sys

# Supply pins must match on the bump layers, and may differ below them
BUMP_LAYERS = ("M8", "M9")


# --------------------------------------------------------------------
# LEF reading
# --------------------------------------------------------------------

# The first macro of the file: its header statements, its pins with
# their statements and ports, and its obstructions by layer. A port is
# a sorted tuple of (layer, rectangle) and a pin's ports a sorted list.
def read_macro(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    tokens = text.split()
    macro = {"name": None, "header": {}, "pins": {}, "obstructions": {}}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def shapes(end_words):
        nonlocal position
        layer = None
        found = []
        while tokens[position] not in end_words:
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                found.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            else:
                found.append((layer, tuple(words)))
        return found

    while position < len(tokens) and tokens[position] != "MACRO":
        position += 1
    if position == len(tokens):
        sys.exit(f"compare_lef: no macro in {path}")
    macro["name"] = tokens[position + 1]
    position += 2

    while tokens[position] != "END":
        word = tokens[position]
        if word == "PIN":
            name = tokens[position + 1]
            position += 2
            pin = {"statements": {}, "ports": []}
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "PORT":
                    position += 1
                    pin["ports"].append(tuple(sorted(shapes(("END",)))))
                    position += 1
                else:
                    words = statement()
                    pin["statements"][words[0]] = " ".join(words[1:])
            position += 2
            pin["ports"].sort()
            macro["pins"][name] = pin
        elif word == "OBS":
            position += 1
            for layer, shape in shapes(("END",)):
                macro["obstructions"].setdefault(layer, []).append(shape)
            position += 1
        else:
            words = statement()
            macro["header"][words[0]] = " ".join(words[1:])
    return macro


def describe(ports):
    def words(shape):
        return " ".join(f"{value:g}" if isinstance(value, float) else value for value in shape)
    return "; ".join(", ".join(f"{layer} {words(shape)}" for layer, shape in port) for port in ports)


def is_supply(pin):
    return pin["statements"].get("USE") in ("POWER", "GROUND")


def on_layers(ports, layers, inside):
    return sorted(tuple(shape for shape in port if (shape[0] in layers) == inside) for port in ports)


# --------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Abstract of one grade against another's")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    reference = read_macro(arguments.reference)
    candidate = read_macro(arguments.candidate)
    faults = []
    notes = []

    # Outline
    if reference["name"] != candidate["name"]:
        faults.append(f"macro {candidate['name']}, reference {reference['name']}")
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE"):
        if reference["header"].get(key) != candidate["header"].get(key):
            faults.append(f"outline {key} {candidate['header'].get(key)}, reference {reference['header'].get(key)}")
    for key in sorted(set(reference["header"]) | set(candidate["header"])):
        if key not in ("CLASS", "FOREIGN", "ORIGIN", "SIZE") \
                and reference["header"].get(key) != candidate["header"].get(key):
            notes.append(f"macro {key} {candidate['header'].get(key)}, reference {reference['header'].get(key)}")

    # Pin names
    for name in sorted(set(reference["pins"]) - set(candidate["pins"])):
        faults.append(f"pin {name} missing")
    for name in sorted(set(candidate["pins"]) - set(reference["pins"])):
        faults.append(f"pin {name} not in the reference")

    # Signal pins whole, supply pins on the bump layers
    signal_count = 0
    supply_count = 0
    for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
        before = reference["pins"][name]
        after = candidate["pins"][name]
        if before["statements"] != after["statements"]:
            faults.append(f"pin {name} statements {after['statements']}, reference {before['statements']}")
        if not is_supply(before):
            signal_count += 1
            if before["ports"] != after["ports"]:
                faults.append(f"pin {name} at {describe(after['ports'])}, reference {describe(before['ports'])}")
            continue
        supply_count += 1
        if on_layers(before["ports"], BUMP_LAYERS, True) != on_layers(after["ports"], BUMP_LAYERS, True):
            faults.append(f"supply pin {name} differs on {' and '.join(BUMP_LAYERS)}")
        if on_layers(before["ports"], BUMP_LAYERS, False) != on_layers(after["ports"], BUMP_LAYERS, False):
            notes.append(f"supply pin {name} differs below {BUMP_LAYERS[0]}")

    # Obstructions
    for layer in sorted(set(reference["obstructions"]) | set(candidate["obstructions"])):
        before = sorted(reference["obstructions"].get(layer, []))
        after = sorted(candidate["obstructions"].get(layer, []))
        if before != after:
            notes.append(f"obstruction on {layer}: {len(after)} shapes, reference {len(before)}")

    print(f"LEF reference {arguments.reference}")
    print(f"LEF candidate {arguments.candidate}")
    print(f"LEF macro {candidate['name']}, size {candidate['header'].get('SIZE')}, "
          f"{signal_count} signal pins, {supply_count} supply pins, "
          f"obstructions on {len(candidate['obstructions'])} layers")
    for line in faults:
        print(f"LEF DIFF {line}")
    for line in notes:
        print(f"LEF OTHER {line}")
    if not notes:
        print("LEF OTHER none")
    if faults:
        print(f"LEF FAIL {len(faults)} {'difference' if len(faults) == 1 else 'differences'} in outline or pins")
        return 1
    print(f"LEF PASS outline, signal pins and {' and '.join(BUMP_LAYERS)} supply pins equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
