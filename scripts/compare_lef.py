#!/usr/bin/env python3
# ====================================================================
# compare_lef.py
# Abstract of a grade against release 2.0's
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


def words(shape):
    return " ".join(f"{value:g}" if isinstance(value, float) else value for value in shape)


def is_supply(pin):
    return pin["statements"].get("USE") in ("POWER", "GROUND")


# --------------------------------------------------------------------
# Abstract of the slot
# --------------------------------------------------------------------

# One line per fact that the slot fixes, grouped by the part it belongs
# to: the outline, each signal pin whole, and each supply pin's
# statements and shapes on the bump layers. Below the bump layers and
# in the obstructions a grade may differ.
OUTLINE_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE")


def abstract(macro):
    parts = {("macro", ""): [f"macro {macro['name']}"]}
    for key in OUTLINE_KEYS:
        parts[("outline", key)] = [f"outline {key} {macro['header'].get(key, 'absent')}"]
    for name, pin in sorted(macro["pins"].items()):
        lines = [f"pin {name} {key} {value}" for key, value in sorted(pin["statements"].items())]
        ports = pin["ports"]
        if is_supply(pin):
            ports = sorted(port for port in
                           (tuple(shape for shape in port if shape[0] in BUMP_LAYERS) for port in ports) if port)
        for index, port in enumerate(ports):
            lines += [f"port {name} {index} {layer} {words(shape)}" for layer, shape in port]
        parts[("supply" if is_supply(pin) else "signal", name)] = lines
    return parts


def read_abstract(path):
    parts = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            kind = fields[0]
            if kind == "macro":
                key = ("macro", "")
            elif kind == "outline":
                key = ("outline", fields[1])
            elif kind == "pin" and len(fields) >= 3:
                use = fields[3] if fields[2] == "USE" and len(fields) > 3 else None
                key = ("supply" if use in ("POWER", "GROUND") else "signal", fields[1])
                if ("signal", fields[1]) in parts and key[0] == "supply":
                    parts[key] = parts.pop(("signal", fields[1]))
            elif kind == "port" and len(fields) >= 4:
                key = next((part for part in (("signal", fields[1]), ("supply", fields[1])) if part in parts), None)
                if key is None:
                    sys.exit(f"compare_lef: port before its pin in {path}: {line}")
            else:
                sys.exit(f"compare_lef: unread line in {path}: {line}")
            parts.setdefault(key, []).append(line)
    if ("macro", "") not in parts:
        sys.exit(f"compare_lef: no macro line in {path}")
    return parts


# --------------------------------------------------------------------
# Commands
# --------------------------------------------------------------------

def write_reference(arguments):
    macro = read_macro(arguments.lef)
    parts = abstract(macro)
    print("# Generated by scripts/compare_lef.py abstract from a LEF of level demb; do not edit")
    print(f"# Source: {arguments.source}")
    print(f"# Outline, signal pins whole, supply pins on {' and '.join(BUMP_LAYERS)} (um)")
    for key in parts:
        for line in parts[key]:
            print(line)
    return 0


def compare(arguments):
    reference = read_abstract(arguments.reference)
    candidate = abstract(read_macro(arguments.candidate))
    faults = []
    for key in reference:
        kind, name = key
        if key not in candidate:
            other = ("supply" if kind == "signal" else "signal", name)
            if kind in ("signal", "supply") and other in candidate:
                faults.append(f"pin {name} is a {other[0]} pin, reference {kind}")
            elif kind in ("signal", "supply"):
                faults.append(f"pin {name} missing")
            else:
                faults.append(f"{kind} {name} missing")
            continue
        if reference[key] == candidate[key]:
            continue
        if kind == "signal":
            def shapes(lines):
                return "; ".join(line.split(None, 3)[3] for line in lines if line.startswith("port "))
            def statements(lines):
                return "; ".join(line.split(None, 2)[2] for line in lines if line.startswith("pin "))
            if statements(candidate[key]) != statements(reference[key]):
                faults.append(f"pin {name} statements {statements(candidate[key])}, "
                              f"reference {statements(reference[key])}")
            if shapes(candidate[key]) != shapes(reference[key]):
                faults.append(f"pin {name} at {shapes(candidate[key])}, reference {shapes(reference[key])}")
        elif kind == "supply":
            faults.append(f"supply pin {name} differs on {' and '.join(BUMP_LAYERS)} or in its statements")
        else:
            faults.append(f"{candidate[key][0]}, reference {reference[key][0]}")
    for kind, name in candidate:
        other = ("supply" if kind == "signal" else "signal", name)
        if (kind, name) not in reference and other not in reference:
            faults.append(f"pin {name} not in the reference")

    signals = sum(1 for kind, _ in reference if kind == "signal")
    supplies = sum(1 for kind, _ in reference if kind == "supply")
    print(f"LEF reference {arguments.reference}: {signals} signal pins, {supplies} supply pins")
    print(f"LEF candidate {arguments.candidate}")
    print(f"LEF OTHER not compared: obstructions, supply shapes below {BUMP_LAYERS[0]}")
    for line in faults:
        print(f"LEF DIFF {line}")
    if faults:
        print(f"LEF FAIL {len(faults)} {'difference' if len(faults) == 1 else 'differences'} in outline or pins")
        return 1
    print(f"LEF PASS outline, signal pins and {' and '.join(BUMP_LAYERS)} supply pins equal")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Abstract of a grade against release 2.0's")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("abstract", help="write the reference abstract of a LEF")
    writer.add_argument("lef")
    writer.add_argument("--source", required=True, help="where the LEF came from")
    checker = commands.add_parser("compare", help="compare a LEF with a reference abstract")
    checker.add_argument("reference")
    checker.add_argument("candidate")
    arguments = parser.parse_args()
    if arguments.command == "abstract":
        return write_reference(arguments)
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
