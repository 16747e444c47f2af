#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py  Workload power by unit, cause and register group
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
LIBS = re.compile(r"set ::so::libs \[list (.*)\]")
BIT = re.compile(r"\[\d+\]$")
TYPE_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
LIBERTY_ITEM = re.compile(
    r"(\w+)\s*\(([^(){}]*)\)\s*\{"
    r"|(\w+)\s*\(([^(){}]*)\)\s*;?"
    r'|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*?)\s*(?:;|\n)'
    r"|(\})")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SEARCH_LINE = re.compile(r"^search \d+ case ")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")

# Snapshot reads of one search, from the sequencer and the read pipeline
SEARCH_PASSES = 32
PHASE_PASSES = 2
WORDS = 512
ELEMENTS = 8
SEARCH_ELEMENTS_USED = 1
PHASE_ELEMENTS_USED = 4
COLUMNS = 4
LANES = 16

# A group's load rate is taken as twice the toggle rate of its busiest bit,
# since about half of the bits change on a load.
HOLDING_LOAD_FRACTION = 0.5
MIN_GATED_BITS = 8


class BreakdownError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_instances(path):
    instances = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields")
            instances[fields[0]] = (fields[1], *map(float, fields[2:]))
    return instances


def read_activity(path):
    pins = {}
    ports = {}
    with open(path) as file:
        for line in file:
            match = ACTIVITY.match(line)
            if not match:
                if line.startswith('set "::so::activity'):
                    raise BreakdownError(f"{path}: unparsed line {line.strip()}")
                continue
            name = unescape(match.group(1))
            value = (float(match.group(2)), float(match.group(3)))
            if "." in name:
                pins[name] = value
            else:
                ports[name] = value
    if not pins:
        raise BreakdownError(f"{path}: no pin activity")
    return pins, ports


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "root", "name": "", "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    for match in LIBERTY_ITEM.finditer(text):
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attributes": {}, "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1]["complex"][match.group(3)] = match.group(4)
        elif match.group(5):
            stack[-1]["attributes"][match.group(5)] = match.group(6).strip().strip('"')
        elif len(stack) > 1:
            stack.pop()
    return root


def pin_groups(cell):
    for group in cell["groups"]:
        if group["type"] == "pin":
            yield group, group["attributes"].get("direction")
        elif group["type"] == "bus":
            for member in group["groups"]:
                if member["type"] == "pin":
                    yield member, member["attributes"].get("direction", group["attributes"].get("direction"))


class Library:
    def __init__(self, paths):
        self.directions = {}
        self.kinds = {}
        self.cells = {}
        for path in paths:
            for library in parse_liberty(path)["groups"]:
                for cell in library["groups"]:
                    if cell["type"] != "cell":
                        continue
                    name = cell["name"]
                    self.cells[name] = cell
                    directions = self.directions.setdefault(name, {})
                    for pin, direction in pin_groups(cell):
                        directions[BIT.sub("", pin["name"].split("[")[0])] = direction
                    types = {group["type"] for group in cell["groups"]}
                    if "clock_gating_integrated_cell" in cell["attributes"]:
                        self.kinds[name] = "gate"
                    elif "memory" in types or name.startswith("RM_"):
                        self.kinds[name] = "macro"
                    elif types & {"ff", "latch", "statetable"}:
                        self.kinds[name] = "register"
                    else:
                        self.kinds[name] = "logic"
        if not self.cells:
            raise BreakdownError("no Liberty cells read")

    def direction(self, cell, pin):
        return self.directions.get(cell, {}).get(pin.split("[")[0])

    def kind(self, cell):
        return self.kinds.get(cell, "other")


def read_def(path):
    nets = {}
    clock_nets = set()
    started = False
    current = None
    in_header = False
    with open(path) as file:
        for line in file:
            if not started:
                started = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                words = text.split(None, 2)
                current = unescape(words[1])
                nets[current] = []
                in_header = True
                text = words[2] if len(words) > 2 else ""
            elif not in_header:
                continue
            if text.startswith("+ ROUTED") or text.startswith("NEW"):
                in_header = False
                continue
            for instance, pin in CONNECTION.findall(text.split("+ ", 1)[0]):
                nets[current].append((unescape(instance), unescape(pin)))
            if "USE CLOCK" in text:
                clock_nets.add(current)
            if "+ ROUTED" in text or text.endswith(";"):
                in_header = False
    if not nets:
        raise BreakdownError(f"{path}: no NETS section")
    return nets, clock_nets


def read_libs_from_power_script(path):
    match = LIBS.search(open(path).read())
    if not match:
        raise BreakdownError(f"{path}: no Liberty list")
    return re.findall(r'"([^"]+)"', match.group(1))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, nets, clock_nets, instances, library):
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.clock_nets = clock_nets
        self.ports = {}
        unknown = set()
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.ports[pin] = net
                    continue
                if instance not in instances:
                    unknown.add(instance)
                    continue
                direction = library.direction(instances[instance][0], pin)
                if direction == "output":
                    self.drivers[net].append((instance, pin))
                    self.outputs[instance].append((pin, net))
                elif direction in ("input", "inout"):
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))
                else:
                    unknown.add(f"{instances[instance][0]}.{pin}")
        if unknown:
            raise BreakdownError(f"DEF connections without a Liberty pin or power entry: "
                                 f"{', '.join(sorted(unknown)[:5])} and {max(0, len(unknown) - 5)} more")


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_engine" and len(parts) > 2:
        depth = 3 if parts[1].startswith("g_") and len(parts) > 3 else 2
        path = ".".join(parts[:depth])
    else:
        path = parts[0]
    if re.search(r"(_reset|_request)(\[\d+\])?(\.u_reset)?$", path):
        return "synchronisers"
    return path


def stem_of(name):
    return BIT.sub("", TYPE_SUFFIX.sub("", name))


def trace_clock_network(netlist, instances, library):
    # Forward from the clock ports, sinks by the gate in front of them
    network = set()
    sinks = collections.defaultdict(list)
    roots = [net for port, net in netlist.ports.items() if net in netlist.clock_nets]
    front = [(net, None) for net in roots]
    seen = set(roots)
    while front:
        following = []
        for net, gate in front:
            for instance, pin in netlist.loads[net]:
                kind = library.kind(instances[instance][0])
                if kind == "gate" and pin == "CLK":
                    network.add(instance)
                    for _, output in netlist.outputs[instance]:
                        if output not in seen:
                            seen.add(output)
                            following.append((output, instance))
                elif kind in ("register", "macro"):
                    sinks[gate].append(instance)
                elif kind == "logic":
                    network.add(instance)
                    for _, output in netlist.outputs[instance]:
                        if output not in seen:
                            seen.add(output)
                            following.append((output, gate))
        front = following
    return network, sinks, roots


def assign_anchors(netlist, instances, clock_network):
    # Backwards from all named cells at once, as the placement fences are grown
    anchor = {}
    front = []
    for name in instances:
        if unit_of(name) and name not in clock_network:
            anchor[name] = name
            front.append(name)
    while front:
        following = []
        for instance in front:
            for _, net in netlist.inputs[instance]:
                for source, _ in netlist.drivers[net]:
                    if source in anchor or source in clock_network or unit_of(source):
                        continue
                    anchor[source] = anchor[instance]
                    following.append(source)
        front = following
    return anchor


# ----------------------------------------------------------------------------
# SRAM power from the Liberty conditions
# ----------------------------------------------------------------------------

def condition_duty(expression, duty):
    tokens = re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?|[!&|()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise BreakdownError(f"incomplete condition {expression}")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise BreakdownError(f"unbalanced condition {expression}")
            return value
        return duty(token)

    def both():
        value = primary()
        while peek() == "&":
            take()
            value *= primary()
        return value

    def either():
        value = both()
        while peek() == "|":
            take()
            value = 1.0 - (1.0 - value) * (1.0 - both())
        return value

    result = either()
    if position != len(tokens):
        raise BreakdownError(f"unparsed condition {expression}")
    return result


def scalar(group):
    values = group["complex"].get("values")
    if values is None:
        return None
    numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", values)
    return float(numbers[0]) if len(numbers) == 1 else None


def macro_internal_terms(cell, instance, activity):
    # Terms of (pin, condition, energy, probability, watts)
    terms = []
    prefix = instance + "."
    buses = collections.defaultdict(list)
    for name in activity:
        if name.startswith(prefix):
            buses[name[len(prefix):].split("[")[0]].append(name)
    for pin, direction in pin_groups(cell):
        if direction != "input":
            continue
        base = pin["name"].split("[")[0]
        bits = buses.get(base, [])
        for power in pin["groups"]:
            if power["type"] != "internal_power":
                continue
            energies = [scalar(member) for member in power["groups"] if member["type"] in ("rise_power", "fall_power")]
            if None in energies or not energies:
                raise BreakdownError(f"{cell['name']}.{pin['name']}: internal power is not scalar")
            energy = sum(energies) / len(energies) * 1e-12
            when = power["attributes"].get("when", "")

            def duty(token):
                if f"{instance}.{token}" not in activity:
                    raise BreakdownError(f"no activity for {instance}.{token}")
                return activity[f"{instance}.{token}"][1]

            probability = condition_duty(when, duty) if when else 1.0
            watts = sum(activity[bit][0] for bit in bits) * energy * probability
            terms.append((base, when, max(energies), probability, watts))
    return terms


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def table(title, header, rows, numeric=None):
    numeric = numeric if numeric is not None else [False] + [True] * (len(header) - 1)
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header[column])] + [len(row[column]) for row in cells]) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return "   " + "  ".join(value.rjust(width) if numeric[column] and row is not header else value.ljust(width)
                                 for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    out = [f".. table:: {title}", "", rule, line(header), rule]
    out += [line(row) for row in cells]
    out += [rule, ""]
    print("\n".join(out))


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def heading(text):
    print(text)
    print("-" * len(text))
    print()


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Workload power by unit, cause and register group")
    parser.add_argument("run", help="sign-off run folder (holds power/, activity/ and layout/)")
    parser.add_argument("--instances", help="per-instance power table (default RUN/power/instances.tsv)")
    parser.add_argument("--activity", help="pin activity script (default RUN/activity/activity.tcl)")
    parser.add_argument("--def", dest="def_path", help="routed DEF (default RUN/layout/final.def)")
    parser.add_argument("--report", help="sign-off figures with workload_ns (default RUN/report.json)")
    parser.add_argument("--liberty", action="append", help="Liberty file (default: those of RUN/power/power.tcl)")
    parser.add_argument("--searches", type=int, help="searches in the workload (default: counted in RUN/activity/run.log)")
    parser.add_argument("--groups", type=int, default=25, help="register groups listed")
    parser.add_argument("--gates", type=int, default=0, help="clock gates listed, the rest summed (0 lists all)")
    args = parser.parse_args()

    run = args.run.rstrip("/")
    instances_path = args.instances or os.path.join(run, "power", "instances.tsv")
    activity_path = args.activity or os.path.join(run, "activity", "activity.tcl")
    def_path = args.def_path or os.path.join(run, "layout", "final.def")
    liberty = args.liberty or read_libs_from_power_script(os.path.join(run, "power", "power.tcl"))
    report_path = args.report or os.path.join(run, "report.json")

    instances = read_instances(instances_path)
    activity, port_activity = read_activity(activity_path)
    library = Library(liberty)
    nets, clock_nets = read_def(def_path)
    netlist = Netlist(nets, clock_nets, instances, library)
    figures = json.load(open(report_path))["figures"]

    searches = args.searches
    if searches is None:
        log = os.path.join(run, "activity", "run.log")
        if os.path.exists(log):
            searches = sum(1 for line in open(log) if SEARCH_LINE.match(line))
    if not searches:
        raise BreakdownError("number of searches unknown (give --searches)")

    # Workload clocks
    clock_network, gate_sinks, clock_roots = trace_clock_network(netlist, instances, library)
    root_ports = sorted(port for port, net in netlist.ports.items() if net in clock_roots)
    if not root_ports:
        raise BreakdownError(f"{def_path}: no clock net from a port")
    core_port = max(root_ports, key=lambda port: port_activity.get(port, (0, 0))[0])
    core_frequency = port_activity[core_port][0] / 2
    duration = figures.get("workload_ns", 0) * 1e-9
    if not duration:
        raise BreakdownError(f"{report_path}: no workload_ns")

    anchor = assign_anchors(netlist, instances, clock_network)
    owner = {name: unit_of(named) for name, named in anchor.items()}
    kind = {name: library.kind(cell) for name, (cell, *_) in instances.items()}

    total = sum(values[4] for values in instances.values())
    internal = sum(values[1] for values in instances.values())
    switching = sum(values[2] for values in instances.values())
    leakage = sum(values[3] for values in instances.values())

    print("Generated by flow/power_breakdown.py from the sign-off run in", run + ".")
    print()
    print(f"Workload of {duration * 1e3:.3f} ms with {core_port} at {core_frequency / 1e6:.2f} MHz, "
          f"{searches} searches. Total {milliwatts(total)} mW: internal {milliwatts(internal)}, "
          f"switching {milliwatts(switching)}, leakage {leakage * 1e3:.3f} mW.")
    print()

    # ------------------------------------------------------------------------
    # By unit
    # ------------------------------------------------------------------------

    heading("Power by unit")
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, cell_internal, cell_switching, cell_leakage, cell_total) in instances.items():
        if cell_total == 0 and name not in netlist.inputs and name not in netlist.outputs:
            continue
        if name in clock_network:
            unit = "clock network"
        elif name.startswith("spare_"):
            unit = "spare cells"
        else:
            unit = owner.get(name, "ports and unreached cells")
        entry = by_unit[unit]
        entry[0] += 1
        column = {"register": 1, "macro": 2}.get(kind[name], 3)
        entry[column] += cell_total
        entry[4] += cell_internal
        entry[5] += cell_switching
        entry[6] += cell_total
    rows = []
    for unit, (count, registers, macros, logic, unit_internal, unit_switching, unit_total) in \
            sorted(by_unit.items(), key=lambda item: -item[1][6]):
        rows.append([unit, count, milliwatts(registers), milliwatts(macros), milliwatts(logic),
                     milliwatts(unit_internal), milliwatts(unit_switching), milliwatts(unit_total),
                     f"{unit_total / total * 100:.1f}"])
    rows.append(["Total", sum(entry[0] for entry in by_unit.values()), "", "", "", milliwatts(internal),
                 milliwatts(switching), milliwatts(total), "100.0"])
    print("Gates without a module path are counted with the named cells they feed, and clock tree cells and "
          "clock gates are counted apart.")
    print()
    table("Workload power by unit (mW)",
          ["Unit", "Cells", "Registers", "SRAMs", "Logic", "Internal", "Switching", "Total", "%"], rows)

    # ------------------------------------------------------------------------
    # SRAM accesses
    # ------------------------------------------------------------------------

    heading("Power by cause")
    macros = sorted(name for name in instances if kind[name] == "macro")
    rows = []
    sram_total = 0.0
    sram_internal = 0.0
    explained = 0.0
    data_inputs = 0.0
    read_terms = {}
    counted_total = 0.0
    for name in macros:
        cell = instances[name][0]
        terms = macro_internal_terms(library.cells[cell], name, activity)
        explained += sum(term[4] for term in terms)
        sram_internal += instances[name][1]
        data_inputs += sum(term[4] for term in terms if term[0] == "A_DIN") * (1 - activity[f"{name}.A_WEN"][1])
        clock_terms = [term for term in terms if term[0] == "A_CLK" and term[4] > 0]
        read = [term for term in clock_terms if re.fullmatch(r"A_MEN\s*&\s*!A_WEN\s*&\s*A_REN", term[1].strip())]
        read_terms[name] = read[0] if read else None
        clock_rate = activity.get(f"{name}.A_CLK", (0.0, 0.0))[0]
        enable = activity.get(f"{name}.A_MEN", (0.0, 0.0))[1]
        read_duty = activity.get(f"{name}.A_REN", (0.0, 0.0))[1]
        write_duty = activity.get(f"{name}.A_WEN", (0.0, 0.0))[1]
        clock_watts = sum(term[4] for term in clock_terms)
        reads = read_duty * core_frequency * duration
        counted = reads * read[0][2] * 1e-12 / duration if read else 0.0
        sram_total += instances[name][4]
        counted_total += counted
        rows.append([name.replace(".u_sram.u_macro", ""), f"{clock_rate / 1e6:.1f}", f"{enable:.4f}",
                     f"{read_duty:.4f}", f"{write_duty:.4f}",
                     f"{read[0][3]:.4f}" if read else "-", milliwatts(clock_watts),
                     milliwatts(instances[name][4]), f"{reads:,.0f}", milliwatts(counted)])
    rows.append(["Total", "", "", "", "", "", "", milliwatts(sram_total), "", milliwatts(counted_total)])
    print("The SRAMs' internal power comes almost all from A_CLK, weighted by the probability of each access "
          "condition, which the analysis forms as the product of the duties of A_MEN, A_WEN and A_REN.")
    print()
    table("SRAM accesses",
          ["Macro", "A_CLK (Mtoggle/s)", "A_MEN duty", "A_REN duty", "A_WEN duty", "P(read)", "A_CLK (mW)",
           "Total (mW)", "Reads", "Reads (mW)"], rows)
    print(f"The Liberty conditions and pin activities give {milliwatts(explained)} mW of internal power for the "
          f"SRAMs against {milliwatts(sram_internal)} mW in the power table. The last two columns count the "
          f"cycles with A_REN high at the Liberty read energy instead.")
    print()

    # ------------------------------------------------------------------------
    # Register clock pins
    # ------------------------------------------------------------------------

    registers = [name for name in instances if kind[name] == "register"]

    def rate(pin):
        return activity.get(pin, (0.0, 0.0))[0]

    # Least squares over every register for the energy of a clock, data and output toggle
    sums = [[0.0] * 3 for _ in range(3)]
    right = [0.0] * 3
    for name in registers:
        vector = (rate(f"{name}.CLK"), rate(f"{name}.D"), rate(f"{name}.Q"))
        for row in range(3):
            right[row] += vector[row] * instances[name][1]
            for column in range(3):
                sums[row][column] += vector[row] * vector[column]
    energies = solve(sums, right)
    clock_energy = energies[0]
    measured = [instances[name][1] for name in registers]
    mean = sum(measured) / len(measured)
    residual = sum((instances[name][1] - sum(energy * value for energy, value in zip(
        energies, (rate(f"{name}.CLK"), rate(f"{name}.D"), rate(f"{name}.Q")))))**2 for name in registers)
    fit = 1 - residual / sum((value - mean)**2 for value in measured)

    behind = {}
    for gate in gate_sinks:
        if gate is None:
            continue
        for _, net in netlist.outputs[gate]:
            stack = [net]
            while stack:
                for load, _ in netlist.loads[stack.pop()]:
                    if load in clock_network and library.kind(instances[load][0]) == "logic" and load not in behind:
                        behind[load] = gate
                        stack.extend(net for _, net in netlist.outputs[load])
    tree_power = collections.Counter()
    for load, gate in behind.items():
        tree_power[gate] += instances[load][4]

    gated = set()
    rows = []
    gate_rows = []
    for gate in sorted(gate_sinks, key=lambda gate: (gate is None, gate or "")):
        if gate is None:
            continue
        sinks = [sink for sink in gate_sinks[gate] if kind[sink] == "register"]
        gated.update(sinks)
        sink_power = sum(instances[sink][4] for sink in sinks)
        sink_clock = sum(rate(f"{sink}.CLK") for sink in sinks) * clock_energy
        gclk = rate(f"{gate}.GCLK")
        clk = rate(f"{gate}.CLK")
        units = collections.Counter(owner.get(sink, "?") for sink in sinks)
        unit = unit_of(gate) or (units.most_common(1)[0][0] if units else "-")
        gate_rows.append((sink_power, [gate, unit, len(gate_sinks[gate]),
                                       f"{activity.get(gate + '.GATE', (0, 0))[1]:.4f}",
                                       f"{gclk / clk:.4f}" if clk else "-",
                                       milliwatts(tree_power[gate]), milliwatts(sink_clock),
                                       milliwatts(sink_power)]))
    ungated = [name for name in registers if name not in gated]
    ungated_power = sum(instances[name][4] for name in ungated)
    ungated_clock = sum(rate(f"{name}.CLK") for name in ungated) * clock_energy
    gated_power = sum(instances[name][4] for name in gated)
    gated_clock = sum(rate(f"{name}.CLK") for name in gated) * clock_energy
    print(f"A fit of every register's internal power to the toggle rates of its pins gives "
          f"{energies[0] * 1e12:.4f} pJ per clock toggle, {energies[1] * 1e12:.4f} pJ per data toggle and "
          f"{energies[2] * 1e12:.4f} pJ per output toggle (R2 {fit:.3f}), which share out the registers' clock "
          f"pin power below.")
    print()
    table("Register clock pins",
          ["Registers", "Count", "Clock pins (mW)", "Total (mW)"],
          [["behind clock gates", len(gated), milliwatts(gated_clock), milliwatts(gated_power)],
           ["ungated", len(ungated), milliwatts(ungated_clock), milliwatts(ungated_power)],
           ["Total", len(registers), milliwatts(gated_clock + ungated_clock),
            milliwatts(gated_power + ungated_power)]])
    gate_rows.sort(key=lambda item: -item[0])
    if args.gates and len(gate_rows) > args.gates:
        rest = gate_rows[args.gates:]
        sums = [sum(float(row[column]) for _, row in rest) for column in (5, 6, 7)]
        gate_rows = gate_rows[:args.gates] + [(0.0, [f"{len(rest)} other gates", "", sum(row[2] for _, row in rest),
                                                     "", "", *map(milliwatts, (value / 1e3 for value in sums))])]
    print("Every clock gate is listed with the duty of its enable, the ratio of its output to its input clock, "
          "the clock buffers behind it and the registers that it clocks:")
    print()
    table("Clock gates",
          ["Gate", "Unit", "Sinks", "GATE duty", "GCLK/CLK", "Tree (mW)", "Clock pins (mW)", "Registers (mW)"],
          [row for _, row in gate_rows], [False, False, True, True, True, True, True, True])

    # ------------------------------------------------------------------------
    # Clock network and logic
    # ------------------------------------------------------------------------

    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in clock_network:
        if kind[name] == "gate":
            part = "clock gates"
        elif name in behind:
            part = "buffers behind clock gates"
        else:
            part = "buffers and inverters from the clock ports"
        entry = parts[part]
        entry[0] += 1
        entry[1] += instances[name][1]
        entry[2] += instances[name][2]
        entry[3] += instances[name][4]
    logic = [name for name in instances if kind[name] == "logic" and name not in clock_network]
    logic_internal = sum(instances[name][1] for name in logic)
    logic_switching = sum(instances[name][2] for name in logic)
    register_switching = sum(instances[name][2] for name in registers)
    rows = [[part, count, milliwatts(part_internal), milliwatts(part_switching), milliwatts(part_total)]
            for part, (count, part_internal, part_switching, part_total) in sorted(parts.items())]
    clock_total = sum(entry[3] for entry in parts.values())
    rows.append(["Clock network", len(clock_network), milliwatts(sum(entry[1] for entry in parts.values())),
                 milliwatts(sum(entry[2] for entry in parts.values())), milliwatts(clock_total)])
    rows.append(["register outputs", len(registers), "", milliwatts(register_switching),
                 milliwatts(register_switching)])
    rows.append(["logic gates", len(logic), milliwatts(logic_internal), milliwatts(logic_switching),
                 milliwatts(logic_internal + logic_switching)])
    print("Switching power is counted with the cell that drives the net.")
    print()
    table("Clock network and logic (mW)", ["Part", "Cells", "Internal", "Switching", "Total"], rows)

    register_total = sum(instances[name][4] for name in registers)
    logic_total = sum(instances[name][4] for name in logic)
    rows = [["SRAM accesses", milliwatts(sram_total)],
            ["register clock pins", milliwatts(gated_clock + ungated_clock)],
            ["register data and outputs", milliwatts(register_total - gated_clock - ungated_clock)],
            ["clock network", milliwatts(clock_total)],
            ["logic", milliwatts(logic_total)],
            ["other cells", milliwatts(total - sram_total - register_total - clock_total - logic_total)],
            ["Total", milliwatts(total)]]
    print("The causes add up to the total as follows:")
    print()
    table("Power by cause (mW)", ["Cause", "Power"], rows)

    # ------------------------------------------------------------------------
    # Register groups
    # ------------------------------------------------------------------------

    heading("Registers clocked while their data holds")
    groups = collections.defaultdict(list)
    for name in registers:
        groups[stem_of(name)].append(name)
    results = []
    for stem, members in groups.items():
        clock = sum(rate(f"{name}.CLK") for name in members) / len(members) / 2
        output = [rate(f"{name}.Q") for name in members]
        power = sum(instances[name][4] for name in members)
        group_internal = sum(instances[name][1] for name in members)
        load = min(1.0, 2 * max(output) / clock) if clock else 1.0
        clock_pins = clock_energy * 2 * clock * len(members)
        saving = clock_pins * (1 - load) if load < HOLDING_LOAD_FRACTION and len(members) >= MIN_GATED_BITS else 0.0
        results.append((saving, stem, len(members), clock, sum(output) / len(members), load, group_internal, power))
    results.sort(key=lambda item: -item[0])
    holding_total = sum(item[0] for item in results)
    print(f"Registers are grouped by name with the bit index removed. Rates are per clock cycle of "
          f"{core_frequency / 1e6:.2f} MHz. The load fraction is twice the toggle rate of the group's busiest "
          f"output over its clock rate, and a group of at least {MIN_GATED_BITS} bits loaded in less than half of "
          f"its clocks is counted as holding. A clock gate on it would save the clock pin power of the idle clocks, "
          f"{milliwatts(holding_total)} mW over {sum(1 for item in results if item[0] > 0)} groups.")
    print()
    rows = [[stem, bits, f"{clock / core_frequency:.3f}", f"{mean / core_frequency:.4f}", f"{load:.3f}",
             milliwatts(group_internal), milliwatts(power), milliwatts(saving)]
            for saving, stem, bits, clock, mean, load, group_internal, power in results[:args.groups]]
    table("Register groups by the saving of a clock gate",
          ["Group", "Bits", "Clocks", "Q toggles", "Load", "Internal (mW)", "Total (mW)", "Saving (mW)"], rows)

    # ------------------------------------------------------------------------
    # Broadcast nets
    # ------------------------------------------------------------------------

    heading("Broadcast trees")
    trees = collections.defaultdict(lambda: [0, 0, 0.0])
    for name in registers:
        loads = 0
        power = instances[name][2]
        stack = [net for _, net in netlist.outputs[name]]
        while stack:
            for load, _ in netlist.loads[stack.pop()]:
                cell = instances[load][0]
                if not unit_of(load) and load not in clock_network and BUFFER_CELL.match(cell):
                    power += instances[load][4]
                    stack.extend(net for _, net in netlist.outputs[load])
                else:
                    loads += 1
        entry = trees[stem_of(name)]
        entry[0] += 1
        entry[1] += loads
        entry[2] += power
    rows = [[stem, bits, loads, f"{loads / bits:.0f}", milliwatts(power)]
            for stem, (bits, loads, power) in sorted(trees.items(), key=lambda item: -item[1][2])[:15]]
    print("The output net of every register and the buffers and inverters that repair added behind it are "
          "summed by register group:")
    print()
    table("Register outputs with the largest trees", ["Group", "Bits", "Loads", "Loads per bit", "Power (mW)"],
          rows)

    # ------------------------------------------------------------------------
    # Avoidable costs
    # ------------------------------------------------------------------------

    heading("Avoidable costs")
    snapshot = [name for name in macros if ".u_snapshot_read." in name]
    read_energy = max((read_terms[name][2] for name in snapshot if read_terms[name]), default=0.0) * 1e-12
    macro_reads = sum(activity[f"{name}.A_REN"][1] for name in snapshot) * core_frequency * duration
    needed_reads = searches * WORDS * (SEARCH_PASSES * SEARCH_ELEMENTS_USED + PHASE_PASSES * PHASE_ELEMENTS_USED)
    read_power = macro_reads * read_energy / duration
    needed_power = needed_reads * read_energy / duration
    analysed_read = sum(read_terms[name][4] for name in snapshot if read_terms[name])
    passes = SEARCH_PASSES + PHASE_PASSES

    # Read-data and column registers with their gates' trees
    unused_elements = (SEARCH_PASSES * (ELEMENTS - SEARCH_ELEMENTS_USED)
                       + PHASE_PASSES * (ELEMENTS - PHASE_ELEMENTS_USED)) / ELEMENTS / passes
    unused_columns = SEARCH_PASSES * (COLUMNS - 1) / COLUMNS / passes

    def stage_power(pattern):
        cells = sum(instances[name][4] for name, named in anchor.items() if re.search(pattern, named))
        trees = sum(power for gate, power in tree_power.items() if re.search(pattern, gate))
        return cells + trees

    element_power = stage_power(r"\.u_snapshot_read\.g_element\[\d+\]\.(?!u_sram)")
    column_power = stage_power(r"\.u_snapshot_read\.g_column\[")
    staging = element_power * unused_elements + column_power * unused_columns

    # Lanes with the clock trees of gates that clock lanes alone
    lane_cells = sum(instances[name][4] for name, named in anchor.items() if ".gen_lane[" in named)
    lane_trees = sum(tree_power[gate] + instances[gate][4] for gate, sinks in gate_sinks.items()
                     if gate and sinks and all(".gen_lane[" in sink for sink in sinks))
    lanes = lane_cells + lane_trees
    idle_lanes = lanes * PHASE_PASSES / passes * (LANES - 1) / LANES

    holding_groups = sum(1 for item in results if item[0] > 0)
    rows = [["snapshot reads whose data is unused", milliwatts(read_power - needed_power),
             f"{macro_reads:,.0f} macro reads at {read_energy * 1e12:.1f} pJ, {needed_reads:,} needed"],
            ["registers clocked while holding", milliwatts(holding_total),
             f"clock pins of {holding_groups} register groups"],
            ["lanes idle in phase passes", milliwatts(idle_lanes),
             f"{LANES - 1} of {LANES} lanes in {PHASE_PASSES} of {passes} passes, lanes {milliwatts(lanes)} mW"],
            ["read-data and column registers of unused data", milliwatts(staging),
             f"elements {milliwatts(element_power)} mW, columns {milliwatts(column_power)} mW"],
            ["SRAM data inputs toggling without a write", milliwatts(data_inputs), "A_DIN internal power"]]
    print(f"The snapshot reads cost {milliwatts(read_power)} mW at the Liberty read energy and the read count "
          f"of the activity, and {milliwatts(analysed_read)} mW as the power analysis weights them. A search "
          f"uses one element's data in each of its {SEARCH_PASSES} search passes and four in each of its "
          f"{PHASE_PASSES} phase passes, and one read of a word serves both halves.")
    print()
    table("Largest avoidable costs", ["Cost", "Saving (mW)", "Basis"], rows, [False, True, False])
    return 0


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[row]) + [vector[row]] for row in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        if rows[column][column] == 0:
            raise BreakdownError("register fit is singular")
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [value - factor * lead for value, lead in zip(rows[row], rows[column])]
    return [rows[row][size] / rows[row][row] for row in range(size)]


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BreakdownError, OSError, KeyError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
