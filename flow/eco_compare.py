#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_compare.py  Netlist changes of a functional ECO, mapped onto layout
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import random
import re
import sys
from collections import defaultdict, deque

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;.:=])")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
TYPE_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
DRIVE = re.compile(r"_\d+$")

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)

# The equivalence checker names a register's compare points by the kind of pin
POINT_PINS = {"data": "D", "clear": "RESET_B", "clock": "CLK", "enable": "GATE"}


class EcoError(Exception):
    pass


# ============================================================================
# Views
# ============================================================================

class Library:
    def __init__(self, lef_files):
        self.pins = {}
        self.blocks = set()
        for path in lef_files:
            self.read(path)

    def read(self, path):
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.pins[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                    self.blocks.add(macro)
                elif words[0] == "PIN":
                    pin = words[1]
                    self.pins[macro][pin] = "inout"
                elif words[0] == "DIRECTION" and pin is not None:
                    self.pins[macro][pin] = words[1].lower()
                elif words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                    self.pins[macro][pin] = "supply"
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None

    def direction(self, master, pin):
        try:
            return self.pins[master][pin]
        except KeyError:
            raise EcoError(f"no pin {pin} on {master} in the LEF files")

    def sequential(self, master):
        pins = self.pins.get(master)
        if pins is None:
            raise EcoError(f"no master {master} in the LEF files")
        return master in self.blocks or "CLK" in pins

    def bus_width(self, master, base):
        indices = [int(name[len(base) + 1:-1]) for name in self.pins.get(master, {})
                   if name.startswith(base + "[") and name.endswith("]")]
        return max(indices) + 1 if indices else 0


# ============================================================================
# Netlist
# ============================================================================

def database_name(token, escaped):
    # The database keeps the brackets of an escaped name escaped, apart from
    # the bit index of a bus
    return token.replace("[", "\\[").replace("]", "\\]") if escaped else token


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.cells = {}
        self.order = []
        self.ports = {}
        self.buses = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read()
        self.link()

    def read(self):
        with open(self.path) as source:
            text = COMMENT.sub(" ", source.read())
        tokens = [(match.lastindex, match.group(match.lastindex)) for match in TOKEN.finditer(text)]
        self.tokens = tokens
        self.position = 0
        self.expect_word("module")
        self.top = self.word()
        self.skip_to(";")
        while True:
            kind, value = self.next()
            if kind == 2 and value == "endmodule":
                break
            if kind == 2 and value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif kind == 2 and value == "assign":
                raise EcoError(f"{self.path}: assign statements are not read")
            elif kind in (1, 2):
                self.instance(value, kind == 1)
            else:
                raise EcoError(f"{self.path}: unexpected '{value}'")
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][1]

    def word(self):
        kind, value = self.next()
        if kind not in (1, 2):
            raise EcoError(f"{self.path}: a name was expected, not '{value}'")
        return database_name(value, kind == 1)

    def expect_word(self, word):
        if self.next()[1] != word:
            raise EcoError(f"{self.path}: '{word}' was expected")

    def expect(self, symbol):
        value = self.next()[1]
        if value != symbol:
            raise EcoError(f"{self.path}: '{symbol}' was expected, not '{value}'")

    def skip_to(self, symbol):
        while self.next()[1] != symbol:
            pass

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.next()
            high = int(self.next()[1])
            self.expect(":")
            low = int(self.next()[1])
            self.expect("]")
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
        while True:
            name = self.word()
            if bits is not None:
                self.buses[name] = bits
            if kind != "wire":
                for bit in self.bits_of(name):
                    self.ports[bit] = kind
            if self.next()[1] == ";":
                break

    def bits_of(self, name):
        if name in self.buses:
            return [f"{name}[{bit}]" for bit in self.buses[name]]
        return [name]

    def expression(self):
        kind, value = self.next()
        if value == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next()[1] == "}":
                    return bits
        if kind == 3:
            width, digits = value.split("'")
            number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()])
            return [f"<const{(number >> bit) & 1}>" for bit in reversed(range(int(width)))]
        if kind not in (1, 2):
            raise EcoError(f"{self.path}: a net was expected, not '{value}'")
        name = database_name(value, kind == 1)
        if self.peek() != "[":
            return self.bits_of(name)
        self.next()
        high = int(self.next()[1])
        if self.peek() == ":":
            self.next()
            low = int(self.next()[1])
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        self.expect("]")
        return [f"{name}[{high}]"]

    def instance(self, master, escaped):
        if escaped:
            raise EcoError(f"{self.path}: escaped master name {master}")
        name = self.word()
        self.expect("(")
        pins = {}
        if self.peek() == ")":
            self.next()
        else:
            while True:
                self.expect(".")
                pin = self.next()[1]
                self.expect("(")
                bits = [] if self.peek() == ")" else self.expression()
                self.expect(")")
                width = self.library.bus_width(master, pin)
                if width and width == len(bits):
                    for offset, net in enumerate(bits):
                        pins[f"{pin}[{width - 1 - offset}]"] = net
                elif len(bits) == 1:
                    pins[pin] = bits[0]
                elif bits:
                    raise EcoError(f"{self.path}: {name}.{pin} has {len(bits)} bits")
                if self.next()[1] == ")":
                    break
        self.expect(";")
        if name in self.cells:
            raise EcoError(f"{self.path}: two cells named {name}")
        self.cells[name] = (master, pins)
        self.order.append(name)

    def link(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for name in self.order:
            master, pins = self.cells[name]
            for pin, net in pins.items():
                direction = self.library.direction(master, pin)
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.cells[name][1].get(pin)

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, pins.get(pin)) for pin, direction in self.library.pins[master].items() if direction == "input"]

    def outputs(self, name):
        master, pins = self.cells[name]
        return [(pin, pins[pin]) for pin, direction in self.library.pins[master].items()
                if direction == "output" and pin in pins]

    def sequential(self, name):
        return self.library.sequential(self.master(name))


def family(master):
    # Drive strength and the scan twin do not change a cell's function
    base = DRIVE.sub("", master)
    return base.replace("sg13g2_sdf", "sg13g2_df")


def register_key(name):
    return TYPE_SUFFIX.sub("", name)


# ============================================================================
# Functions, simulation and pairing
# ============================================================================

class Functions:
    """Boolean functions of the combinational cells, from Liberty."""

    def __init__(self, liberty_files):
        self.compiled = {}
        for path in liberty_files:
            self.read(path)

    def read(self, path):
        cell = pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\"\s)]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\"\s)]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell is not None and pin is not None:
                    self.compiled[(cell, pin)] = self.compile(match.group(1))

    def compile(self, text):
        # Liberty's operators, tightest first: ! and ', ^, & and *, | and +
        tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^&*|+()]", text)
        position = 0

        def peek():
            return tokens[position] if position < len(tokens) else None

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def unary():
            if peek() == "!":
                take()
                return f"(M ^ {unary()})"
            token = take()
            if token == "(":
                value = either()
                take()
            elif token in ("0", "1"):
                value = "M" if token == "1" else "0"
            else:
                value = f"v[{token!r}]"
            while peek() == "'":
                take()
                value = f"(M ^ {value})"
            return value

        def xor():
            value = unary()
            while peek() == "^":
                take()
                value = f"({value} ^ {unary()})"
            return value

        def both():
            value = xor()
            while peek() in ("&", "*"):
                take()
                value = f"({value} & {xor()})"
            return value

        def either():
            value = both()
            while peek() in ("|", "+"):
                take()
                value = f"({value} | {both()})"
            return value

        expression = either()
        if position != len(tokens):
            raise EcoError(f"cannot read the function {text}")
        return eval(f"lambda v, M: {expression}")

    def function(self, master, pin):
        function = self.compiled.get((master, pin))
        if function is None:
            raise EcoError(f"no function for {master}.{pin} in Liberty")
        return function


class Responses:
    """Each net's values over random patterns, one bit a pattern. Ports and
    the outputs of registers and macros take values drawn from their names,
    so that the frozen netlist and the routed one see the same ones."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}

    def source(self, key):
        seed = hashlib.sha256(repr(key).encode()).digest()
        return random.Random(seed).getrandbits(self.width)

    def of_net(self, net):
        if net in self.values:
            return self.values[net]
        driver = self.netlist.driver.get(net) if net is not None else None
        if net is None or driver is None:
            value = self.mask if net == "<const1>" else 0
        elif driver[0] is None:
            value = self.source(("port", driver[1]))
        elif self.netlist.sequential(driver[0]):
            cell, pin = driver
            if pin == "Q_N":
                value = self.mask ^ self.source(("register", register_key(cell), "Q"))
            else:
                value = self.source(("register", register_key(cell), pin))
        else:
            value = self.of_cell(driver[0])[driver[1]]
        if net is not None:
            self.values[net] = value
        return value

    def of_cell(self, start):
        netlist = self.netlist
        stack = [start]
        outputs = {}
        while stack:
            name = stack[-1]
            waiting = []
            for _, net in netlist.inputs(name):
                if net is None or net in self.values:
                    continue
                driver = netlist.driver.get(net)
                if driver and driver[0] is not None and not netlist.sequential(driver[0]):
                    waiting.append(driver[0])
            if waiting:
                if len(stack) > len(netlist.cells):
                    raise EcoError(f"{netlist.path}: combinational loop through {name}")
                stack.extend(waiting)
                continue
            stack.pop()
            values = {pin: self.of_net(net) for pin, net in netlist.inputs(name)}
            master = netlist.master(name)
            results = {}
            for pin, net in netlist.outputs(name):
                results[pin] = self.functions.function(master, pin)(values, self.mask)
                self.values[net] = results[pin]
            outputs[name] = results
        return outputs[start]


class Signatures:
    """Combinational cells are known by their master and what drives each
    input, back to ports and registers, which keep their names."""

    def __init__(self, netlist, ids):
        self.netlist = netlist
        self.ids = ids
        self.cell = {}

    def intern(self, value):
        return self.ids.setdefault(value, len(self.ids))

    def of_net(self, net):
        if net is None or net not in self.netlist.driver:
            return self.intern(("open", net if net and net.startswith("<const") else None))
        name, pin = self.netlist.driver[net]
        if name is None:
            return self.intern(("port", pin))
        if self.netlist.sequential(name):
            return self.intern(("register", register_key(name), pin))
        return self.intern(("gate", self.of_cell(name), pin))

    def of_cell(self, start):
        if start in self.cell:
            return self.cell[start]
        stack = [start]
        while stack:
            name = stack[-1]
            if name in self.cell:
                stack.pop()
                continue
            waiting = []
            for _, net in self.netlist.inputs(name):
                driver = self.netlist.driver.get(net)
                if driver and driver[0] is not None and driver[0] not in self.cell \
                        and not self.netlist.sequential(driver[0]):
                    waiting.append(driver[0])
            if waiting:
                if len(stack) > len(self.netlist.cells):
                    raise EcoError(f"{self.netlist.path}: combinational loop through {name}")
                stack.extend(waiting)
                continue
            key = (family(self.netlist.master(name)),
                   tuple(sorted((pin, self.of_net(net)) for pin, net in self.netlist.inputs(name))))
            self.cell[name] = self.intern(key)
            stack.pop()
        return self.cell[start]


def pair_registers(frozen, new):
    """New register, clock gate or macro -> the frozen one of its name."""
    frozen_registers = {}
    for name in frozen.order:
        if frozen.sequential(name):
            key = register_key(name)
            if key in frozen_registers:
                raise EcoError(f"{frozen.path}: registers {frozen_registers[key]} and {name} share a name")
            frozen_registers[key] = name
    pairs = {}
    for name in new.order:
        if new.sequential(name):
            match = frozen_registers.get(register_key(name))
            if match is None:
                continue
            masters = {frozen.master(match), new.master(name)}
            if len(masters) == 1 or frozen.library.blocks.isdisjoint(masters):
                pairs[name] = match
    return pairs


# ============================================================================
# The routed netlist
# ============================================================================

class Layout:
    """The routed netlist with the edits applied as they are written."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.library = netlist.library
        self.cells = {name: (master, dict(pins)) for name, (master, pins) in netlist.cells.items()}
        self.driver = dict(netlist.driver)
        self.loads = defaultdict(set)
        for net, loads in netlist.loads.items():
            self.loads[net].update(loads)
        self.new_nets = []
        self.edits = []
        self.touched = set()

    def net_reference(self, net):
        # A net is named in the edits by a pin on it, as the names that the
        # netlist writer gives can differ from the database's
        driver = self.driver.get(net)
        if driver is not None and driver[0] is not None:
            return ("pin", driver[0], driver[1])
        if net in self.new_nets:
            return ("net", net)
        for cell, pin in sorted(self.loads.get(net, ()), key=lambda load: (load[0] is not None, load)):
            if cell is None:
                return ("port", pin)
            return ("pin", cell, pin)
        if driver is not None:
            return ("port", driver[1])
        raise EcoError(f"net {net} has no pin to name it by")

    def is_repeater(self, name):
        return self.cells[name][0].startswith(BUFFERS + INVERTERS)

    def repeater_output(self, name):
        outputs = [net for pin, net in self.cells[name][1].items()
                   if self.library.direction(self.cells[name][0], pin) == "output"]
        return outputs[0] if outputs else None

    def equivalent_nets(self, root):
        """Nets that carry root's value or its complement, through buffers
        and inverters: net -> inversions."""
        found = {root: 0}
        queue = deque([root])
        while queue:
            net = queue.popleft()
            for cell, pin in self.loads.get(net, ()):
                if cell is None or not self.is_repeater(cell):
                    continue
                output = self.repeater_output(cell)
                if output is None or output in found:
                    continue
                found[output] = found[net] ^ (1 if self.cells[cell][0].startswith(INVERTERS) else 0)
                queue.append(output)
        return found

    def add_net(self, name):
        base = "eco_" + re.sub(r"[^A-Za-z0-9_.]", "_", name)
        name = base
        counter = 1
        while name in self.driver or name in self.loads or name in self.new_nets:
            name = f"{base}_{counter}"
            counter += 1
        self.new_nets.append(name)
        self.edits.append(("net", name))
        return name

    def disconnect(self, cell, pin):
        net = self.cells[cell][1].pop(pin, None)
        if net is None:
            return
        self.touched.add(net)
        if self.library.direction(self.cells[cell][0], pin) == "output":
            self.driver.pop(net, None)
        else:
            self.loads[net].discard((cell, pin))

    def connect(self, cell, pin, net, reference=None):
        if self.cells[cell][1].get(pin) == net:
            return
        reference = reference or self.net_reference(net)
        self.disconnect(cell, pin)
        self.cells[cell][1][pin] = net
        self.touched.add(net)
        if self.library.direction(self.cells[cell][0], pin) == "output":
            self.driver[net] = (cell, pin)
        else:
            self.loads[net].add((cell, pin))
        self.edits.append(("connect", cell, pin) + reference)

    def connect_port(self, port, net):
        reference = self.net_reference(net)
        for old, loads in list(self.loads.items()):
            if (None, port) in loads:
                loads.discard((None, port))
                self.touched.add(old)
        self.loads[net].add((None, port))
        self.touched.add(net)
        self.edits.append(("port", port) + reference)

    def remove(self, cell):
        for pin in list(self.cells[cell][1]):
            self.disconnect(cell, pin)
        del self.cells[cell]
        self.edits.append(("remove", cell))

    def create(self, cell, master):
        if cell in self.cells:
            raise EcoError(f"the layout already has a cell named {cell}")
        self.cells[cell] = (master, {})
        self.edits.append(("create", cell, master))

    def replace(self, cell, master):
        pins = self.cells[cell][1]
        for pin in list(pins):
            if pin not in self.library.pins[master]:
                self.disconnect(cell, pin)
        self.cells[cell] = (master, pins)
        self.touched.update(pins.values())
        self.edits.append(("replace", cell, master))

    def sweep(self, keep):
        """Removes the gates and repeaters that the edits left without a load."""
        swept = []
        queue = deque(sorted(self.touched))
        while queue:
            net = queue.popleft()
            if self.loads.get(net):
                continue
            driver = self.driver.get(net)
            if driver is None or driver[0] is None:
                continue
            cell = driver[0]
            if cell in keep or cell not in self.cells or self.library.sequential(self.cells[cell][0]):
                continue
            outputs = [n for p, n in self.cells[cell][1].items()
                       if self.library.direction(self.cells[cell][0], p) == "output"]
            if any(self.loads.get(output) for output in outputs):
                continue
            inputs = [n for p, n in self.cells[cell][1].items()
                      if self.library.direction(self.cells[cell][0], p) == "input"]
            self.remove(cell)
            swept.append(cell)
            queue.extend(inputs)
        return swept


# ============================================================================
# Changes
# ============================================================================

class Eco:
    """Registers, macros and output ports whose inputs compute something new
    are the changed points. Each takes a copy of its new fan-in cone, which
    stops wherever the frozen layout already has a net of the same structure."""

    def __init__(self, frozen, new, routed, functions, points, scan_ports, width=2048):
        self.frozen = frozen
        self.new = new
        self.layout = Layout(routed)
        self.scan_ports = scan_ports
        self.pairs = pair_registers(frozen, new)
        ids = {}
        self.frozen_signatures = Signatures(frozen, ids)
        self.new_signatures = Signatures(new, ids)
        self.points = [(name, kind) for name, kind, state in points if state == "differs"]
        self.open_points = [(name, kind) for name, kind, state in points if state == "open"]
        self.open_equal = []
        self.new_values = Responses(new, functions, width)
        self.by_signature = {}
        self.frozen_values = Responses(frozen, functions, width)
        self.layout_values = Responses(routed, functions, width)
        self.layout_name = {}
        self.resolved = {}
        self.reused = {}
        self.copied = []
        self.changed = []
        self.new_registers = []
        self.old_registers = []
        self.remastered = []
        self.renamed = []
        self.reuses = 0

    # ------------------------------------------------------------------
    # Frozen nets and their place in the layout
    # ------------------------------------------------------------------

    def index_frozen(self):
        for net in self.frozen.driver:
            self.by_signature.setdefault(self.frozen_signatures.of_net(net), []).append(net)

    def frozen_driver(self, net):
        driver = self.frozen.driver.get(net)
        if driver is None:
            return ("open", net if net and net.startswith("<const") else None)
        return ("port", driver[1]) if driver[0] is None else ("pin", driver[0], driver[1])

    def layout_nets(self, source):
        """Nets of the routed layout that carry a signal of the frozen
        netlist: net -> inversions."""
        if source in self.resolved:
            return self.resolved[source]
        layout = self.layout
        nets = {}
        if source[0] == "port":
            if source[1] in layout.driver:
                nets = layout.equivalent_nets(source[1])
        elif source[0] == "pin":
            cell, pin = source[1], source[2]
            master = self.frozen.master(cell)
            if cell in layout.cells and family(layout.cells[cell][0]) == family(master):
                net = layout.cells[cell][1].get(pin)
                if net is None:
                    net = layout.add_net(f"{cell}_{pin}")
                    layout.connect(cell, pin, net, ("net", net))
                nets = layout.equivalent_nets(net)
            elif master.startswith(BUFFERS + INVERTERS):
                upstream = self.layout_nets(self.frozen_driver(self.frozen.inputs(cell)[0][1]))
                flip = 1 if master.startswith(INVERTERS) else 0
                nets = {net: parity ^ flip for net, parity in upstream.items()}
            else:
                nets = self.beside_a_load(cell, pin)
        nets = self.agreeing(source, nets)
        self.resolved[source] = nets
        return nets

    def agreeing(self, source, nets):
        """Keeps the nets whose simulated values are those of the frozen net
        or their complement, and counts the inversions from the values.
        Repair reuses inverters of the netlist in trees of its own, so a
        cell of the same name need not carry the same value."""
        frozen_net = source[1] if source[0] == "port" else self.frozen.net(source[1], source[2])
        if frozen_net is None:
            return nets
        value = self.frozen_values.of_net(frozen_net)
        complement = value ^ self.frozen_values.mask
        kept = {}
        for net, parity in nets.items():
            if net not in self.layout.netlist.driver:
                kept[net] = parity
                continue
            layout_value = self.layout_values.of_net(net)
            if layout_value == value:
                kept[net] = 0
            elif layout_value == complement:
                kept[net] = 1
        return kept

    def beside_a_load(self, cell, pin):
        """A gate that repair took apart: the net at the pin of one of its
        loads that the layout still has, a register's first."""
        net = self.frozen.net(cell, pin)
        ranked = []
        for load, load_pin in self.frozen.loads.get(net, ()):
            if load is None or load not in self.layout.cells:
                continue
            if family(self.layout.cells[load][0]) != family(self.frozen.master(load)):
                continue
            inputs = len(self.frozen.inputs(load))
            rank = 0 if self.frozen.sequential(load) else 1 if inputs == 1 else 2
            ranked.append((rank, load, load_pin))
        for _, load, load_pin in sorted(ranked):
            layout_net = self.layout.cells[load][1].get(load_pin)
            if layout_net is not None:
                return {layout_net: 0}
        return {}

    def reuse(self, net):
        """A frozen net of the same function as a new one, with its nets in
        the layout, or None."""
        if net in self.reused:
            return self.reused[net]
        found = None
        for frozen in self.by_signature.get(self.new_signatures.of_net(net), []):
            nets = self.layout_nets(self.frozen_driver(frozen))
            if any(parity == 0 for parity in nets.values()):
                found = (frozen, nets)
                self.reuses += 1
                break
        self.reused[net] = found
        return found

    # ------------------------------------------------------------------
    # Targets of the new netlist's pins
    # ------------------------------------------------------------------

    def target(self, net, cell, pin):
        """The routed net that a pin of the new netlist joins, copying the
        cone behind it where the layout has no such net."""
        if net is None:
            return None
        driver = self.new.driver.get(net)
        if driver is None:
            if net.startswith("<const"):
                raise EcoError(f"{cell}.{pin} is tied to a constant, which needs a tie cell")
            return None
        if driver[0] is None:
            nets = self.layout_nets(("port", driver[1]))
        elif driver[0] in self.pairs:
            nets = self.layout_nets(("pin", self.pairs[driver[0]], driver[1]))
        elif driver[0] in self.layout_name:
            return self.new_net(net)
        else:
            found = self.reuse(net)
            if found is None:
                self.copy(net)
                return self.new_net(net)
            nets = found[1]
        even = [layout_net for layout_net, parity in nets.items() if parity == 0]
        if not even:
            raise EcoError(f"the layout has no net that carries {net} for {cell}.{pin}")
        if cell is not None and self.new.sequential(cell) and len(even) > 1:
            sibling = self.sibling(net, cell, pin, set(even))
            if sibling is not None:
                return sibling
        return even[0]

    def sibling(self, net, cell, pin, nets):
        """A register's clock, reset and other pins join the branch of the
        tree that serves the kept register with the nearest name."""
        best = None
        for load, load_pin in self.new.loads.get(net, ()):
            if load is None or load == cell or load not in self.pairs:
                continue
            frozen_load = self.pairs[load]
            if frozen_load not in self.layout.cells:
                continue
            layout_net = self.layout.cells[frozen_load][1].get(load_pin)
            if layout_net not in nets:
                continue
            score = (load_pin == pin, len(os.path.commonprefix([load, cell])))
            if best is None or score > best[0]:
                best = (score, layout_net)
        return None if best is None else best[1]

    def new_net(self, net):
        key = ("new", net)
        if key not in self.resolved:
            self.resolved[key] = self.layout.add_net(net)
        return self.resolved[key]

    def copy(self, net):
        """Copies the gates behind a net of the new netlist, as far back as
        the layout has nets of the same functions."""
        pending = [self.new.driver[net][0]]
        while pending:
            cell = pending.pop()
            if cell in self.layout_name:
                continue
            name = "eco_" + cell.strip("_")
            while name in self.layout.cells:
                name += "_"
            self.layout_name[cell] = name
            self.layout.create(name, self.new.master(cell))
            self.copied.append(cell)
            for _, input_net in self.new.inputs(cell):
                driver = self.new.driver.get(input_net) if input_net else None
                if driver is None or driver[0] is None or driver[0] in self.pairs \
                        or driver[0] in self.layout_name or self.new.sequential(driver[0]):
                    continue
                if self.reuse(input_net) is None:
                    pending.append(driver[0])

    # ------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------

    def build(self):
        layout = self.layout
        new = self.new
        self.index_frozen()

        kept = set(self.pairs.values())
        self.new_registers = [cell for cell in new.order if new.sequential(cell) and cell not in self.pairs]
        self.old_registers = [cell for cell in self.frozen.order if self.frozen.sequential(cell) and cell not in kept]
        points, ports = self.changed_points()

        # Layout nets of the frozen side are found before any cell goes
        for cell in self.new_registers:
            self.layout_name[cell] = cell
        for cell, pin, net in points:
            self.reuse(net)

        for cell in self.old_registers:
            if cell in layout.cells:
                self.bypass_scan(cell)
                layout.remove(cell)

        for cell in self.new_registers:
            if cell in layout.cells:
                raise EcoError(f"the layout already has a cell named {cell}")
            layout.create(cell, new.master(cell))

        for cell, frozen_cell in self.pairs.items():
            if frozen_cell not in layout.cells:
                raise EcoError(f"the layout has no register {frozen_cell}")
            layout_master = layout.cells[frozen_cell][0]
            if family(layout_master) != family(new.master(cell)):
                master = self.twin(layout_master, new.master(cell))
                layout.replace(frozen_cell, master)
                self.remastered.append((frozen_cell, layout_master, master))

        for cell, pin, net in points:
            layout.connect(self.pairs[cell], pin, self.target(net, cell, pin))
            self.changed.append((self.pairs[cell], pin))
        for port in ports:
            layout.connect_port(port, self.target(port, None, port))
            self.changed.append((port, ""))

        # The copied gates and the new registers, pin by pin
        done = 0
        cells = self.new_registers + self.copied
        while done < len(cells):
            cell = cells[done]
            done += 1
            name = self.layout_name[cell]
            for pin, net in new.inputs(cell):
                target = self.target(net, cell, pin)
                if target is not None:
                    layout.connect(name, pin, target)
            for pin, net in new.outputs(cell):
                if new.loads.get(net):
                    layout.connect(name, pin, self.new_net(net))
            cells = self.new_registers + self.copied

        keep = set(self.layout_name.values()) | kept
        self.swept = layout.sweep(keep)

        # A register whose type tag changed, as with another reset value,
        # keeps the frozen name, so that sign-off sees the same clock tree
        self.renamed = [(frozen_cell, cell) for cell, frozen_cell in self.pairs.items() if cell != frozen_cell]

        self.check()

    def changed_points(self):
        """Pins and ports of the points that the equivalence checker found to
        differ, named as in the frozen netlist."""
        by_key = {register_key(frozen): new for new, frozen in self.pairs.items()}
        removed = {register_key(cell) for cell in self.old_registers}
        added = {register_key(cell) for cell in self.new_registers}
        points = []
        ports = []

        # A point that the checker leaves open, such as a multiplier that
        # synthesis built anew, is taken as unchanged when the frozen and the
        # new netlist agree on every random pattern at all of its pins, and
        # as changed otherwise. The proof of the routed netlist decides it.
        listed = list(self.points)
        for name, kind in self.open_points:
            cell = by_key.get(register_key(database_name(name, True)))
            if cell is None:
                raise EcoError(f"the checker leaves open {name}, which is no paired register, gate or macro")
            frozen_cell = self.pairs[cell]
            differs = [pin for pin, net in self.new.inputs(cell)
                       if self.new_values.of_net(net) != self.frozen_values.of_net(self.frozen.net(frozen_cell, pin))]
            if differs:
                listed.append((name, kind))
            else:
                self.open_equal.append(name)

        for name, kind in listed:
            if self.new.ports.get(name) == "output":
                if any(name.startswith(scan) for scan in self.scan_ports):
                    raise EcoError(f"{name} is driven by a scan chain in the layout and cannot change")
                ports.append(name)
                continue
            key = register_key(database_name(name, True))
            cell = by_key.get(key)
            if cell is None:
                if key in removed or key in added:
                    continue
                raise EcoError(f"the checker names {name}, which is no register, gate, macro or port")
            frozen_cell = self.pairs[cell]
            pins = [pin for pin, _ in self.new.inputs(cell)]
            if POINT_PINS.get(kind) in pins:
                pins = [POINT_PINS[kind]]
            elif kind in pins:
                pins = [kind]
            else:
                pins = [pin for pin in pins if self.new_signatures.of_net(self.new.net(cell, pin))
                        != self.frozen_signatures.of_net(self.frozen.net(frozen_cell, pin))]
            if not pins:
                raise EcoError(f"no pin of {name} differs in structure for the point {kind}")
            points += [(cell, pin, self.new.net(cell, pin)) for pin in pins]
        return points, ports

    def twin(self, layout_master, master):
        # Flops in the layout are the scan twins of the synthesised ones
        if layout_master.startswith("sg13g2_sdf") and master.startswith("sg13g2_df"):
            twin = master.replace("sg13g2_df", "sg13g2_sdf")
            if twin in self.layout.library.pins:
                return twin
        return master

    def bypass_scan(self, cell):
        """A removed register leaves its scan chain closed behind it."""
        pins = self.layout.cells[cell][1]
        scan_in = pins.get("SCD")
        output = pins.get("Q")
        if scan_in is None or output is None:
            return
        for load, pin in sorted(self.layout.loads.get(output, ()), key=str):
            self.bypass_load(load, pin, scan_in)

    def bypass_load(self, load, pin, scan_in):
        layout = self.layout
        if load is None:
            if any(pin.startswith(scan) for scan in self.scan_ports):
                layout.connect_port(pin, scan_in)
            return
        if pin == "SCD":
            layout.connect(load, pin, scan_in)
        elif layout.is_repeater(load):
            output = layout.repeater_output(load)
            if output is not None and self.scan_only(output):
                layout.connect(load, pin, scan_in)
            elif output is not None:
                for next_load, next_pin in sorted(layout.loads.get(output, ()), key=str):
                    self.bypass_load(next_load, next_pin, scan_in)

    def scan_only(self, net):
        for load, pin in self.layout.loads.get(net, ()):
            if load is None:
                if not any(pin.startswith(scan) for scan in self.scan_ports):
                    return False
            elif pin != "SCD":
                if not self.layout.is_repeater(load):
                    return False
                output = self.layout.repeater_output(load)
                if output is None or not self.scan_only(output):
                    return False
        return True

    def check(self):
        layout = self.layout
        for net in sorted(layout.touched):
            if layout.loads.get(net) and net not in layout.driver:
                loads = sorted(layout.loads[net], key=str)[:3]
                raise EcoError(f"net {net} is left without a driver, loads {loads}")

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    def write(self, path):
        layout = self.layout
        with open(path, "w") as changes:
            for label, source in (("frozen", self.frozen), ("new", self.new), ("routed", layout.netlist)):
                changes.write(f"# {label}\t{source.path}\n")
            for edit in layout.edits:
                if edit[0] == "create":
                    edit = edit + tuple(self.near(edit[1]))
                changes.write("\t".join(edit) + "\n")

    def near(self, cell):
        """Cells of the layout that share a net with a new one, for its
        first place."""
        found = []
        for net in self.layout.cells.get(cell, (None, {}))[1].values():
            driver = self.layout.driver.get(net)
            if driver and driver[0] not in (None, cell):
                found.append(driver[0])
            loads = sorted(load for load, _ in self.layout.loads.get(net, ()) if load not in (None, cell))
            found += loads[:8]
        return list(dict.fromkeys(found))

    def summary(self):
        layout = self.layout
        return [
            ("frozen netlist cells", len(self.frozen.cells)),
            ("new netlist cells", len(self.new.cells)),
            ("registers, gates and macros paired", len(self.pairs)),
            ("changed register and macro pins", sum(1 for _, pin in self.changed if pin)),
            ("changed output ports", sum(1 for _, pin in self.changed if not pin)),
            ("open points equal on random patterns", len(self.open_equal)),
            ("registers added", len(self.new_registers)),
            ("registers removed", len(self.old_registers)),
            ("gates copied from the new netlist", len(self.copied)),
            ("frozen nets reused", self.reuses),
            ("layout cells created", sum(1 for edit in layout.edits if edit[0] == "create")),
            ("layout cells removed", sum(1 for edit in layout.edits if edit[0] == "remove")),
            ("layout cells swept of them", len(self.swept)),
            ("layout cells replaced", len(self.remastered)),
            ("registers under their frozen names", len(self.renamed)),
            ("nets created", len(layout.new_nets)),
            ("nets touched", len(layout.touched)),
            ("edits", len(layout.edits)),
        ]


# ============================================================================
# Main
# ============================================================================

def read_points(path):
    """Compare points that differ, from the equivalence checker's report of
    the frozen against the new netlist: (name, kind)."""
    with open(path) as source:
        report = json.load(source)
    if report.get("verdict") == "EQUIVALENT":
        return []
    reasons = report.get("reasons") or []
    if [reason.get("code") for reason in reasons] != ["points-left"]:
        raise EcoError(f"{path}: the check ended with {report.get('verdict')}: {report.get('why')}")
    reason = reasons[0]
    objects = reason.get("objects", [])
    if len(objects) != reason.get("objects_count"):
        raise EcoError(f"{path}: {reason.get('objects_count')} points, of which {len(objects)} are listed")
    points = []
    for item in objects:
        state, _, point = item.partition(" ")
        if state not in ("differs", "open"):
            raise EcoError(f"{path}: cannot read the point '{item}'")
        name, _, kind = point.rpartition(":") if ":" in point else (point, "", "")
        points.append((name, kind, state))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesised netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesised netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--points", required=True, help="report of the frozen netlist against the new one")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--scan-port", action="append", default=[])
    parser.add_argument("--changes", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        library = Library(args.lef)
        functions = Functions(args.liberty)
        points = read_points(args.points)
        frozen = Netlist(args.frozen, library)
        new = Netlist(args.new, library)
        routed = Netlist(args.routed, library)
        if set(frozen.ports) != set(new.ports):
            raise EcoError("the ports differ: " + " ".join(sorted(set(frozen.ports) ^ set(new.ports))[:10]))
        eco = Eco(frozen, new, routed, functions, points, args.scan_port or ["scan_out"])
        eco.build()
    except EcoError as error:
        sys.exit(f"ECO COMPARE FAILED: {error}")
    eco.write(args.changes)
    with open(args.summary, "w") as summary:
        for label, value in eco.summary():
            summary.write(f"{label:40s} {value}\n")
        summary.write("\n")
        rows = [("register", frozen.master(name), name) for name in eco.old_registers]
        rows += [("new", new.master(name), name) for name in eco.new_registers]
        rows += [("copied", new.master(name), eco.layout_name[name]) for name in eco.copied]
        rows += [("changed", pin or "port", name) for name, pin in eco.changed]
        rows += [("replaced", f"{old} -> {master}", name) for name, old, master in eco.remastered]
        rows += [("named", name, old) for old, name in eco.renamed]
        rows += [("swept", "", name) for name in eco.swept]
        rows += [("open", "equal on random patterns", name) for name in eco.open_equal]
        for kind, detail, name in rows:
            summary.write(f"{kind:10s} {detail:28s} {name}\n")
    with open(args.summary) as summary:
        print(summary.read().split("\n\n")[0])


if __name__ == "__main__":
    main()
