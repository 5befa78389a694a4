#!/usr/bin/env python3
# ====================================================================
# netlist_domains.py
# Power-domain nets and netlist copies for netlist benches
# ====================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L", "rd_out", "rdata_out"}
STATE_PREFIXES = ("SDFH", "SDFL", "DFFH", "DFFL", "DFFASRH")
LATCH_PREFIXES = ("ICG",)
MACRO_PREFIXES = ("fakeram", "fakeregfile")

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")


# --------------------------------------------------------------------
# Netlist reading
# --------------------------------------------------------------------

def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:-1]
        return [part.strip() for part in inner.split(",") if part.strip()]
    return [text]


def parse_pins(body):
    pins = {}
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            break
        depth = 1
        index = match.end()
        start = index
        while depth:
            character = body[index]
            if character == "\\":
                while not body[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        pins[match.group(1)] = body[start:index - 1]
        position = index
    return pins


def read_statements(path):
    with open(path) as handle:
        text = handle.read()
    header_end = text.index(";")
    body = text[header_end + 1:text.rindex("endmodule")]
    statement = []
    for line in body.splitlines(keepends=True):
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(statement)
            statement = []


def read_netlist(path):
    ports = {}
    cells = []
    for statement in read_statements(path):
        if DECLARATION.match(statement):
            words = statement.replace(";", " ").split()
            if words[0] in ("input", "output"):
                width = None
                if words[1].startswith("["):
                    high, low = words[1][1:-1].split(":")
                    width = (int(high), int(low))
                for name in words[2 if width else 1:]:
                    ports[name.rstrip(",")] = (words[0], width)
            continue
        match = INSTANCE.match(statement.rstrip().rstrip(";"))
        if not match:
            continue
        master, name, body = match.groups()
        pins = {pin: split_nets(nets) for pin, nets in parse_pins(body).items()}
        cells.append((master, name, pins))
    return ports, cells


def read_group(def_path, group_name):
    members = set()
    inside = False
    collecting = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("GROUPS"):
                inside = True
                continue
            if line.startswith("END GROUPS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                collecting = words[1] == group_name
                words = words[2:]
            if not collecting:
                continue
            for word in words:
                if word in ("+", ";") or word.startswith("REGION"):
                    collecting = False
                    break
                members.add(word)
    return members


# --------------------------------------------------------------------
# Hierarchical references
# --------------------------------------------------------------------

def reference(name, scope="dut"):
    if name.startswith("\\"):
        return f"{scope}.{name} "
    return f"{scope}.{name}"


def def_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def is_constant(net):
    return "'" in net


# --------------------------------------------------------------------
# Domain analysis
# --------------------------------------------------------------------

def analyse(netlist_path, def_path, group_name):
    ports, cells = read_netlist(netlist_path)
    members = read_group(def_path, group_name)

    drivers = {}
    loads = {}
    dsp_cells = []
    for master, name, pins in cells:
        in_dsp = def_name(name) in members
        for pin, nets in pins.items():
            for net in nets:
                if is_constant(net):
                    continue
                if pin in OUTPUT_PINS:
                    drivers[net] = (master, name, in_dsp)
                else:
                    loads.setdefault(net, []).append(in_dsp)
        if in_dsp:
            dsp_cells.append((master, name, pins))

    for port, (direction, width) in ports.items():
        if direction != "output":
            continue
        bits = [port] if width is None else [f"{port}[{i}]" for i in range(width[1], width[0] + 1)]
        for bit in bits:
            loads.setdefault(bit, []).append(False)

    forced = set()
    for net, (master, name, in_dsp) in drivers.items():
        if not in_dsp:
            continue
        if master.startswith(STATE_PREFIXES + MACRO_PREFIXES):
            forced.add(net)
        elif not all(loads.get(net, [True])):
            forced.add(net)

    crossings = [net for net in forced if not all(loads.get(net, [True]))]

    ao_flops = []
    for master, name, pins in cells:
        if def_name(name) in members or not master.startswith(STATE_PREFIXES):
            continue
        for net in pins.get("QN", []) + pins.get("Q", []):
            if not is_constant(net):
                ao_flops.append((name, net))

    return ports, cells, members, sorted(forced), sorted(crossings), dsp_cells, ao_flops


# --------------------------------------------------------------------
# Bench include
# --------------------------------------------------------------------

def write_include(path, forced, crossings, dsp_cells, ao_flops):
    flips = []
    macros = []
    for master, name, pins in dsp_cells:
        if master.startswith(STATE_PREFIXES + LATCH_PREFIXES):
            flips.append(name)
        elif master.startswith(MACRO_PREFIXES):
            macros.append((master, name))

    lines = []
    lines.append(f"localparam int DSP_FORCED_NETS = {len(forced)};")
    lines.append(f"localparam int DSP_CROSSING_NETS = {len(crossings)};")
    lines.append(f"localparam int DSP_STATE_CELLS = {len(flips)};")
    lines.append(f"localparam int AO_FLOPS = {len(ao_flops)};")
    lines.append("")

    lines.append("task automatic dsp_force_unknown();")
    for net in forced:
        lines.append(f"    force {reference(net)} = 1'bx;")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic dsp_release();")
    for net in forced:
        lines.append(f"    release {reference(net)};")
    lines.append("endtask")
    lines.append("")

    # A change of a cell model's notifier sets its state unknown
    lines.append("task automatic dsp_state_unknown();")
    for name in flips:
        target = reference(name) + ".notifier"
        lines.append(f"    {target} = ({target} === 1'b1) ? 1'b0 : 1'b1;")
    for master, name in macros:
        words = int(master.split("_")[1].split("x")[0])
        output = "rd_out" if master.startswith("fakeram") else "rdata_out"
        lines.append(f"    for (int i = 0; i < {words}; i++)")
        lines.append(f"        {reference(name)}.mem[i] = 'x;")
        lines.append(f"    {reference(name)}.{output} = 'x;")
    lines.append("endtask")
    lines.append("")

    lines.append("wire [AO_FLOPS-1:0] ao_state = {")
    for index, (name, net) in enumerate(reversed(ao_flops)):
        separator = "," if index < len(ao_flops) - 1 else ""
        lines.append(f"    {reference(net)}{separator}")
    lines.append("};")
    lines.append("")

    lines.append("function automatic string ao_flop_name(input int index);")
    lines.append("    case (index)")
    for index, (name, net) in enumerate(ao_flops):
        lines.append(f"        {index}: return \"{name.lstrip(chr(92))}\";")
    lines.append("        default: return \"?\";")
    lines.append("    endcase")
    lines.append("endfunction")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# --------------------------------------------------------------------
# Netlist copies with one fault
# --------------------------------------------------------------------

def mutate(source, target, instance, pin, mode, other_pin):
    with open(source) as handle:
        text = handle.read()
    escaped = "\\" + instance + " " if not instance.startswith("\\") else instance + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"instance {instance} not found")
    end = text.index(";", start)
    statement = text[start:end]
    pins = parse_pins(statement[statement.index("(") + 1:])
    if pin not in pins:
        sys.exit(f"pin {pin} not on {instance}")
    replacement = "netsim_floating" if mode == "float" else pins[other_pin]
    changed = re.sub(r"\." + pin + r"\(" + re.escape(pins[pin]) + r"\)",
                     lambda match: f".{pin}({replacement})", statement, count=1)
    with open(target, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"{instance}.{pin}: {pins[pin].strip()} -> {replacement.strip()}")


# --------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    nets = commands.add_parser("nets")
    nets.add_argument("netlist")
    nets.add_argument("layout_def")
    nets.add_argument("include")
    nets.add_argument("--group", default="DSP")

    fault = commands.add_parser("fault")
    fault.add_argument("netlist")
    fault.add_argument("copy")
    fault.add_argument("instance")
    fault.add_argument("pin")
    fault.add_argument("--short-to", help="connect the pin to the net of this pin instead of leaving it floating")

    arguments = parser.parse_args()
    if arguments.command == "nets":
        result = analyse(arguments.netlist, arguments.layout_def, arguments.group)
        ports, cells, members, forced, crossings, dsp_cells, ao_flops = result
        if not members:
            sys.exit(f"group {arguments.group} not found in {arguments.layout_def}")
        write_include(arguments.include, forced, crossings, dsp_cells, ao_flops)
        print(f"domains: {len(dsp_cells)} DSP cells, {len(forced)} nets forced, "
              f"{len(crossings)} crossing into AO, {len(ao_flops)} AO flops")
    else:
        mode = "short" if arguments.short_to else "float"
        mutate(arguments.netlist, arguments.copy, arguments.instance, arguments.pin, mode, arguments.short_to)


if __name__ == "__main__":
    main()
