#!/usr/bin/env python3
# ====================================================================
# power_classes.py
# Power by cell class, Vt flavour and clock gate
# ====================================================================

import argparse
import collections
import fnmatch
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLASSES = ("macros", "clock buffers", "clock gates", "scan flops", "other flops",
           "hold buffers", "other logic", "fill/tap")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")
MACRO_CLOCK_BUFFERS = "*.u_macro.*clk_clock_buffer"
STANDARD_CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")

# The DSP root gate and the coefficient macros' gates open and close with
# the power sequence. They stay out of every ranking, because the
# workload keeps them open and removing them breaks the power-down.
SEQUENCE_GATES = ("u_dsp_gate.u_icg", "u_coef.u_gate0.u_icg", "u_coef.u_gate1.u_icg")

HIGH_DUTY = 0.9
FANOUT_ORDER = ("0", "1", "2", "3 to 4", "5 to 8", "9 to 16", "17 to 32", "33 to 64", "above 64")
DUTY_ORDER = ("0.0 to 0.1", "0.1 to 0.5", "0.5 to 0.9", "above 0.9")

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)$")
VERILOG_PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class InputError(Exception):
    pass


# --------------------------------------------------------------------
# Power report
# --------------------------------------------------------------------

def classify(instance, cell):
    if cell in MACRO_MASTERS:
        return "macros", "macro"
    match = STANDARD_CELL.match(cell)
    if not match:
        raise InputError(f"cell {cell} of {instance} is of no known class")
    base, flavour = match.group(1), FLAVOURS[match.group(2)]
    if base.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill/tap", flavour
    if base.startswith("ICG"):
        return "clock gates", flavour
    if base.startswith("SDF"):
        return "scan flops", flavour
    if base.startswith(("DFF", "DHL", "DLL")):
        return "other flops", flavour
    is_buffer = base.startswith(("BUF", "INV", "CKINV"))
    if is_buffer and (instance.startswith("clkbuf_") or fnmatch.fnmatchcase(instance, MACRO_CLOCK_BUFFERS)):
        return "clock buffers", flavour
    if instance.startswith("hold"):
        if not base.startswith(("BUF", "HB")):
            raise InputError(f"hold cell {instance} is a {cell}, not a buffer or delay cell")
        return "hold buffers", flavour
    return "other logic", flavour


def read_power(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise InputError(f"{path}: empty file")
    header = lines[0].split("\t")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise InputError(f"{path}: missing columns {', '.join(missing)}")
    index = [header.index(name) for name in COLUMNS]
    cells = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        instance, cell = fields[index[0]], fields[index[1]]
        if not instance or not cell:
            raise InputError(f"{path}:{number}: empty instance or cell")
        try:
            power = [float(fields[position]) for position in index[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: a power figure does not parse")
        if any(value < 0.0 or value != value for value in power):
            raise InputError(f"{path}:{number}: negative or undefined power")
        if abs(sum(power[:3]) - power[3]) > 1e-6 * max(abs(power[3]), 1e-12):
            raise InputError(f"{path}:{number}: total is not the sum of its parts")
        if instance in cells:
            raise InputError(f"{path}:{number}: instance {instance} listed twice")
        try:
            group, flavour = classify(instance, cell)
        except InputError as error:
            raise InputError(f"{path}:{number}: {error}")
        cells[instance] = (cell, group, flavour, power)
    if not cells:
        raise InputError(f"{path}: no instances")
    return cells


# --------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------

# The annotation file is a block of set lines followed by the loop that
# applies them. Every line of the block must parse, and nothing may be
# set after the loop.
def read_activity(path):
    duties = {}
    in_block = True
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            if line.startswith("set "):
                if not in_block:
                    raise InputError(f"{path}:{number}: activity set after the annotation loop")
                match = ACTIVITY_LINE.match(line)
                if not match:
                    raise InputError(f"{path}:{number}: line does not parse")
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    rate, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise InputError(f"{path}:{number}: a number does not parse")
                if rate < 0.0 or not 0.0 <= duty <= 1.0:
                    raise InputError(f"{path}:{number}: rate or duty out of range")
                duties[name] = duty
            else:
                in_block = False
    if not duties:
        raise InputError(f"{path}: no activity lines")
    return duties


# --------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------

def read_verilog(path):
    masters = {}
    connections = {}
    statement = None
    with open(path) as handle:
        for line in handle:
            if statement is None:
                match = VERILOG_INSTANCE.match(line)
                if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                    continue
                statement = [match.group(1), match.group(2).lstrip("\\"), match.group(3)]
            else:
                statement[2] += line
            if statement[2].rstrip().endswith(");"):
                cell, instance, body = statement
                masters[instance] = cell
                connections[instance] = {pin: net.lstrip("\\").strip()
                                         for pin, net in VERILOG_PIN.findall(body) if net}
                statement = None
    if statement is not None:
        raise InputError(f"{path}: instance {statement[1]} is not closed")
    return masters, connections


def read_def(path):
    masters = {}
    connections = collections.defaultdict(dict)
    section = None
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] in ("COMPONENTS", "NETS") and section is None:
                section = tokens[0]
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and tokens[0] == "-":
                masters[tokens[1].replace("\\", "")] = tokens[2]
            elif section == "NETS":
                position = 0
                if tokens[0] == "-":
                    net = tokens[1].replace("\\", "")
                    collecting = True
                    position = 2
                while position < len(tokens):
                    token = tokens[position]
                    if token == "+":
                        collecting = False
                    elif token == ";":
                        collecting = False
                        net = None
                    elif token == "(" and collecting and position + 3 < len(tokens) and tokens[position + 3] == ")":
                        instance, pin = tokens[position + 1].replace("\\", ""), tokens[position + 2]
                        if instance != "PIN":
                            connections[instance][pin] = net
                        position += 3
                    position += 1
    if not masters:
        raise InputError(f"{path}: no components")
    return masters, dict(connections)


def read_netlist(path):
    with open(path) as handle:
        start = handle.read(4096)
    if re.search(r"^\s*DESIGN\s", start, re.MULTILINE):
        return read_def(path)
    if re.search(r"^\s*module\s", start, re.MULTILINE):
        return read_verilog(path)
    raise InputError(f"{path}: neither a DEF nor a Verilog netlist")


# Flops behind each gate, through clock buffers and inverters, up to
# the next gate
def gate_fanout(gates, masters, connections):
    loads = collections.defaultdict(list)
    for instance, pins in connections.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK", "clk") or pin.endswith("clk"):
                loads[net].append((instance, pin))
    fanout = {}
    for gate in gates:
        if gate not in connections or "GCLK" not in connections[gate]:
            raise InputError(f"clock gate {gate} is not in the netlist")
        flops, nested, macros, others = [], 0, 0, 0
        pending = [connections[gate]["GCLK"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, ()):
                base = masters[instance].split("_ASAP7")[0]
                if base.startswith(("BUF", "INV", "CKINV")) and pin == "A":
                    pending.append(connections[instance].get("Y"))
                elif base.startswith(("SDF", "DFF")) and pin == "CLK":
                    flops.append(instance)
                elif base.startswith("ICG") and pin == "CLK":
                    nested += 1
                elif masters[instance] in MACRO_MASTERS:
                    macros += 1
                else:
                    others += 1
        fanout[gate] = (flops, nested, macros, others)
    return fanout


# --------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------

def milliwatts(value):
    return f"{value * 1e3:.3f}"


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


def power_line(name, group):
    sums = [sum(power[part] for _, power in group) for part in range(4)]
    return [name, len(group)] + [milliwatts(value) for value in sums]


def fanout_bin(count):
    if count <= 2:
        return str(count)
    for high in (4, 8, 16, 32, 64):
        if count <= high:
            return f"{high // 2 + 1} to {high}"
    return "above 64"


def duty_bin(duty):
    if duty > HIGH_DUTY:
        return f"above {HIGH_DUTY}"
    if duty > 0.5:
        return f"0.5 to {HIGH_DUTY}"
    if duty > 0.1:
        return "0.1 to 0.5"
    return "0.0 to 0.1"


def main():
    parser = argparse.ArgumentParser(description="Break a power instance report down by cell class.")
    parser.add_argument("report", help="power instance report (TSV)")
    parser.add_argument("--activity", help="activity annotation with the clock gates' ENA duty")
    parser.add_argument("--netlist", help="final netlist (Verilog) or DEF, for the gates' fanout")
    arguments = parser.parse_args()

    try:
        cells = read_power(arguments.report)
        duties = read_activity(arguments.activity) if arguments.activity else None
        netlist = read_netlist(arguments.netlist) if arguments.netlist else None
        report(cells, duties, netlist)
    except (InputError, OSError) as error:
        print(f"power_classes: {error}", file=sys.stderr)
        return 1
    return 0


def report(cells, duties, netlist):
    by_class = collections.defaultdict(list)
    by_flavour = collections.defaultdict(list)
    for instance, (cell, group, flavour, power) in cells.items():
        by_class[group].append((instance, power))
        if group not in ("macros", "fill/tap"):
            by_flavour[flavour].append((instance, power))

    header = ["", "count", "internal mW", "switching mW", "leakage mW", "total mW"]

    # Classes
    body = [power_line(group, by_class[group]) for group in CLASSES]
    standard = [entry for group in CLASSES if group != "macros" for entry in by_class[group]]
    body.append(power_line("standard cells", standard))
    body.append(power_line("all", [entry for group in CLASSES for entry in by_class[group]]))
    table("Power by class", header, body,
          "Macros are at the typical power of their Liberty views, without the estimates added for IR drop.")

    # Macros
    macros = collections.defaultdict(list)
    for instance, (cell, group, _, power) in cells.items():
        if group == "macros":
            macros[cell].append((instance, power))
    table("Macros by master", header, [power_line(cell, macros[cell]) for cell in sorted(macros)])

    # Vt flavour
    body = [power_line(name, by_flavour[name]) for name in FLAVOURS.values() if name in by_flavour]
    table("Standard cells by Vt flavour, without fill and tap cells", header, body)

    # Clock gates
    gates = sorted(instance for instance, _ in by_class["clock gates"])
    missing = [name for name in SEQUENCE_GATES if name not in gates]
    if missing:
        raise InputError(f"power-sequence gates {', '.join(missing)} are not in the report")
    if duties is None and netlist is None:
        return
    if duties is not None:
        absent = [gate for gate in gates if f"{gate}.ENA" not in duties]
        if absent:
            raise InputError(f"{len(absent)} clock gates have no ENA activity, {absent[0]} first")
    fanout = gate_fanout(gates, *netlist) if netlist is not None else None

    def gate_power(gate):
        return cells[gate][3][3]

    def flop_power(gate):
        return sum(cells[flop][3][3] for flop in fanout[gate][0]) if fanout else 0.0

    body = []
    for gate in SEQUENCE_GATES:
        line = [gate, milliwatts(gate_power(gate))]
        line.append(f"{duties[gate + '.ENA']:.3f}" if duties else "-")
        if fanout:
            flops, nested, macros_behind, _ = fanout[gate]
            line += [len(flops), nested, macros_behind]
        else:
            line += ["-", "-", "-"]
        body.append(line)
    table("Power-sequence clock gates, left out of the tables below",
          ["gate", "total mW", "ENA duty", "flops", "gates", "macros"], body)

    ranked = [gate for gate in gates if gate not in SEQUENCE_GATES]
    gate_header = ["gates", "flops", "gate mW", "flop mW"]

    if fanout:
        groups = collections.defaultdict(list)
        for gate in ranked:
            groups[fanout_bin(len(fanout[gate][0]))].append(gate)
        body = [[label, len(groups[label]), sum(len(fanout[gate][0]) for gate in groups[label]),
                 milliwatts(sum(gate_power(gate) for gate in groups[label])),
                 milliwatts(sum(flop_power(gate) for gate in groups[label]))]
                for label in FANOUT_ORDER if groups[label]]
        odd = sum(1 for gate in ranked if fanout[gate][3])
        table("Clock gates by flops behind them", ["flops behind"] + gate_header, body,
              f"{odd} gates also drive pins other than flop, gate or macro clocks.")

    if duties:
        groups = collections.defaultdict(list)
        for gate in ranked:
            groups[duty_bin(duties[gate + ".ENA"])].append(gate)
        body = []
        for label in DUTY_ORDER:
            members = groups[label]
            body.append([label, len(members),
                         sum(len(fanout[gate][0]) for gate in members) if fanout else "-",
                         milliwatts(sum(gate_power(gate) for gate in members)),
                         milliwatts(sum(flop_power(gate) for gate in members)) if fanout else "-"])
        high = [gate for gate in ranked if duties[gate + ".ENA"] > HIGH_DUTY]
        table("Clock gates by ENA duty", ["ENA duty"] + gate_header, body,
              f"{len(high)} gates are enabled more than {HIGH_DUTY:.0%} of the time, "
              f"using {milliwatts(sum(gate_power(gate) for gate in high))} mW themselves.")

        units = collections.defaultdict(list)
        for gate in high:
            units[gate.rsplit(".", 1)[0] if "." in gate else "top"].append(gate)
        body = [[unit, len(members),
                 sum(len(fanout[gate][0]) for gate in members) if fanout else "-",
                 milliwatts(sum(gate_power(gate) for gate in members)),
                 milliwatts(sum(flop_power(gate) for gate in members)) if fanout else "-"]
                for unit, members in sorted(units.items(), key=lambda item: -len(item[1]))]
        table(f"Clock gates with ENA duty above {HIGH_DUTY}, by unit", ["unit"] + gate_header, body)


if __name__ == "__main__":
    sys.exit(main())
