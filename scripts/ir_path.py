#!/usr/bin/env python3
# ====================================================================
# ir_path.py
# Static drop along the worst path, by layer
# ====================================================================

import argparse
import collections
import csv
import os
import re
import subprocess
import sys

NODE = re.compile(r"(?:ITerm|BPin)?Node_(\w+?)_(-?\d+)_(-?\d+)$")
SOURCE_HALF_DBU = 800


def read_deck(path):
    resistors = []
    sinks = []
    feed_nodes = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("R"):
                name, node_a, node_b, value = line.split()
                resistors.append((node_a, node_b, float(value[2:])))
            elif line.startswith("I"):
                fields = line.split()
                node = fields[2] if fields[1] == "0" else fields[1]
                sinks.append((node, float(fields[4])))
            elif line.startswith("V"):
                feed_nodes.append(line.split()[1])
    return resistors, sinks, feed_nodes


MACRO_ESTIMATE_W = {
    "fakeram_256x128": 3.0e-3,
    "fakeram_256x64": 2.0e-3,
    "fakeregfile_128x64": 1.5e-3,
    "fakeregfile_64x64": 1.5e-3,
}


def read_loads(voltage_csv, power_tsv, volts):
    """One sink per instance pin, at the pin node that the analysis used."""
    watts = {}
    with open(power_tsv) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            total = float(row["total_w"]) + MACRO_ESTIMATE_W.get(row["cell"], 0.0)
            if total > 0:
                watts[row["instance"]] = total
    sinks = []
    with open(voltage_csv) as handle:
        for row in csv.DictReader(handle):
            power = watts.get(row["Instance"].replace("\\", ""), 0.0)
            if power > 0:
                x = round(float(row["X location"]) * 1000)
                y = round(float(row["Y location"]) * 1000)
                sinks.append((f"ITermNode_{row['Layer']}_{x}_{y}", power / volts))
    return sinks


def node_place(node):
    match = NODE.match(node)
    if not match:
        sys.exit(f"unparsed node name {node}")
    return match.group(1), int(match.group(2)), int(match.group(3))


def solve(resistors, sinks, sources, volts, work):
    deck = os.path.join(work, "grid.cir")
    raw = os.path.join(work, "grid.raw")
    with open(deck, "w") as handle:
        handle.write("* grid of one supply net\n")
        for index, (node_a, node_b, value) in enumerate(resistors):
            handle.write(f"R{index} {node_a} {node_b} {value}\n")
        sign = 1 if volts > 0 else -1
        for index, (node, amps) in enumerate(sinks):
            if sign > 0:
                handle.write(f"I{index} {node} 0 DC {amps}\n")
            else:
                handle.write(f"I{index} 0 {node} DC {amps}\n")
        for index, node in enumerate(sources):
            handle.write(f"V{index} {node} 0 DC {volts}\n")
        handle.write(".options klu\n.control\nset filetype=ascii\nop\n"
                     f"write {raw}\nquit\n.endc\n.end\n")
    subprocess.run(["ngspice", "-b", deck], check=True, stdout=subprocess.DEVNULL,
                   stderr=subprocess.DEVNULL)
    names = []
    voltages = {}
    with open(raw) as handle:
        section = None
        for line in handle:
            if line.startswith("Variables:"):
                section = "variables"
                continue
            if line.startswith("Values:"):
                section = "values"
                index = 0
                continue
            fields = line.split()
            if section == "variables" and len(fields) >= 3:
                names.append(fields[1])
            elif section == "values" and fields:
                value = float(fields[-1])
                name = names[index]
                if name.startswith("v(") and name.endswith(")"):
                    voltages[name[2:-1].lower()] = value

                index += 1
    return voltages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("deck")
    parser.add_argument("net")
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--work", default=".")
    parser.add_argument("--bumps", help="bump map, to sum the feed points of each bump")
    parser.add_argument("--loads", nargs=2, metavar=("VOLTAGE_CSV", "POWER_TSV"),
                        help="take the sinks from the analysis's pin list and the power report")
    args = parser.parse_args()

    resistors, sinks, feed_nodes = read_deck(args.deck)
    if args.loads:
        # The grid writer keeps one sink per pin node, so pins that share
        # a node lose their current. The sinks are rebuilt from the pins.
        sinks = read_loads(*args.loads, args.volts)
        nodes = {node for node_a, node_b, _ in resistors for node in (node_a, node_b)}
        lost = [node for node, _ in sinks if node not in nodes]
        if lost:
            sys.exit(f"{len(lost)} pin nodes are not in the deck, first {lost[0]}")
    # Older grid writers name the feed points' nodes as pin nodes, newer
    # ones give each feed point a source of its own
    nodes = {node for node_a, node_b, _ in resistors for node in (node_a, node_b)}
    sources = sorted(set(feed_nodes) | {node for node in nodes if node.startswith("BPinNode")})
    if not sources:
        sys.exit("no feed point in the grid deck")

    rail = args.volts if args.net != "VSS" else 0.0
    voltages = solve(resistors, sinks, sources, args.volts if args.net != "VSS" else 1.0, args.work)
    if args.net == "VSS":
        # Ground is solved as a supply of 1 V with its currents reversed,
        # so its drop is 1 V less each node voltage.
        voltages = {node: 1.0 - value for node, value in voltages.items()}

    def drop(node):
        return abs(voltages[node.lower()] - rail)

    neighbours = collections.defaultdict(list)
    for node_a, node_b, value in resistors:
        neighbours[node_a].append((node_b, value))
        neighbours[node_b].append((node_a, value))

    # Worst sink, then the steepest way back up to a feed point
    worst = max((node for node, _ in sinks), key=drop)
    path = [worst]
    parts = collections.OrderedDict()
    node = worst
    seen = {worst}
    while node not in sources:
        step, value = min(((other, value) for other, value in neighbours[node] if other not in seen),
                          key=lambda item: drop(item[0]))
        layer_a = node_place(node)[0]
        layer_b = node_place(step)[0]
        if layer_a == layer_b:
            part = layer_a
        else:
            low, high = sorted((layer_a, layer_b), key=lambda name: int(name[1:]))
            part = f"via {low}-{high}"
        if node.startswith("ITerm") or step.startswith("ITerm"):
            part = "cell or macro pin"
        parts[part] = parts.get(part, 0.0) + drop(node) - drop(step)
        seen.add(step)
        node = step
        path.append(node)

    layer, x, y = node_place(worst)
    print(f"net {args.net}: worst drop {1000 * drop(worst):.1f} mV "
          f"({100 * drop(worst) / args.volts:.2f}%) at ({x / 1000:.3f}, {y / 1000:.3f}) um")
    layer, x, y = node_place(path[-1])
    # Current of each bump: its feed points are the nearest of its net
    bumps = []
    if args.bumps:
        with open(args.bumps) as handle:
            bumps = [(row["name"], float(row["x_um"]) * 1000, float(row["y_um"]) * 1000)
                     for row in csv.DictReader(handle) if row["net"] == args.net]
    feeds = collections.defaultdict(float)
    for node in sources:
        layer, x, y = node_place(node)
        amps = sum(abs(drop(other) - drop(node)) / value for other, value in neighbours[node])
        if bumps:
            name = min(bumps, key=lambda bump: (bump[1] - x) ** 2 + (bump[2] - y) ** 2)
            feeds[name] += amps
        else:
            feeds[("feed", x, y)] += amps
    total = sum(feeds.values())
    print(f"net {args.net}: {1000 * total:.1f} mA from {len(feeds)} bumps or feed points")
    for (name, x, y), amps in sorted(feeds.items()):
        print(f"  {name:4s} ({x / 1000:7.3f}, {y / 1000:7.3f}) um {1000 * amps:6.2f} mA")
    print(f"net {args.net}: path of {len(path)} nodes to the feed point at ({x / 1000:.3f}, {y / 1000:.3f}) um")
    for part, value in sorted(parts.items(), key=lambda item: -item[1]):
        print(f"  {part:20s} {1000 * value:7.2f} mV")


if __name__ == "__main__":
    main()
