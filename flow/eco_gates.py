#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_gates.py  Clock gates of two netlists paired by their registers
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^  (\w+) (\\\S+ |[A-Za-z_][\w$]*) *\((.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^(){}]*?)\)")
TYPE_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
GATE_CELL = re.compile(r"^sg13g2_slgcp_\d+$")


class EcoGateError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            name = match.group(2).strip()
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            self.instances[name] = (match.group(1), pins, match.span())

    def gates(self):
        return {name: pins for name, (cell, pins, _) in self.instances.items() if GATE_CELL.match(cell)}

    def registers_on(self, net):
        return sorted(TYPE_SUFFIX.sub("", name) for name, (cell, pins, _) in self.instances.items()
                      if pins.get("CLK") == net and not GATE_CELL.match(cell))

    def register(self, key):
        for name, (cell, pins, span) in self.instances.items():
            if TYPE_SUFFIX.sub("", name) == key and "CLK" in pins:
                return name, cell, pins, span
        raise EcoGateError(f"{self.path}: no register {key}")


def ref(name):
    """A name as it stands in the text, an escaped one with its space."""
    return name + " " if name.startswith("\\") else name


def set_pin(block, pin, net):
    new_block, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()]*?)\)", lambda _: f".{pin}({ref(net)})", block, count=1)
    if count != 1:
        raise EcoGateError(f"no pin {pin} in {block.split(chr(10))[0]}")
    return new_block


# ============================================================================
# Pairing
# ============================================================================

def pair_gates(frozen, new):
    """New gate -> frozen gate that drives the same registers, and the frozen
    gates whose registers the new netlist clocks without a gate."""
    frozen_sets = {}
    for name, pins in frozen.gates().items():
        frozen_sets[tuple(frozen.registers_on(pins["GCLK"]))] = name
    pairs = {}
    for name, pins in new.gates().items():
        registers = tuple(new.registers_on(pins["GCLK"]))
        if registers not in frozen_sets:
            raise EcoGateError(f"new clock gate {name} drives registers that no frozen gate drives: {registers[:3]}")
        pairs[name] = frozen_sets[registers]
    paired = set(pairs.values())
    ungated = [name for name in frozen.gates() if name not in paired]
    return pairs, ungated


# ============================================================================
# Rewriting
# ============================================================================

def rename_gates(new, pairs):
    """The new netlist with each gate under the name of its frozen partner."""
    edits = []
    for name, target in pairs.items():
        cell, pins, (start, end) = new.instances[name]
        block = new.text[start:end]
        head = f"  {cell} {ref(name)}"
        if not block.startswith(head):
            raise EcoGateError(f"cannot rename {name}")
        edits.append((start, start + len(head), f"  {cell} {ref(target)}"))
    return apply(new.text, edits)


def ungate(frozen, new, gates):
    """The frozen netlist with the given gates replaced by an enable
    multiplexer at each of their registers, clocked as in the new netlist."""
    edits = []
    wires = []
    for gate in gates:
        _, gate_pins, (start, end) = frozen.instances[gate]
        edits.append((start, end, ""))
        select = f"eco_ungated_{gate.replace('$', '_')}_enable"
        wires = [select]
        added = [f"  sg13g2_or2_1 {select}_or (\n    .X({select}),\n    .A({ref(gate_pins['GATE'])}),\n"
                 f"    .B({ref(gate_pins['SCE'])})\n  );\n"]
        for key in frozen.registers_on(gate_pins["GCLK"]):
            name, cell, pins, (reg_start, reg_end) = frozen.register(key)
            new_clock = new.register(key)[2]["CLK"]
            if new.gates() and new_clock in {pins_["GCLK"] for pins_ in new.gates().values()}:
                raise EcoGateError(f"{key} has a gate in the new netlist but no paired one")
            data = f"{select}_{len(wires)}"
            wires.append(data)
            added.append(f"  sg13g2_mux2_1 {data}_mux (\n    .X({data}),\n    .A0({ref(pins['Q'])}),\n"
                         f"    .A1({ref(pins['D'])}),\n    .S({select})\n  );\n")
            block = set_pin(set_pin(frozen.text[reg_start:reg_end], "CLK", new_clock), "D", data)
            edits.append((reg_start, reg_end, block))
        declarations = "".join(f"  wire {wire};\n" for wire in wires)
        wires = []
        edits.append((start, start, declarations + "".join(added)))
    return apply(frozen.text, edits)


def stand_ins(frozen, new, text):
    """A copy of the frozen text with a register that holds its value for
    each register that only the new netlist has, so that the checker pairs
    registers one to one and lists the pins of the new ones as differing."""
    frozen_keys = {TYPE_SUFFIX.sub("", name) for name, (_, pins, _) in frozen.instances.items() if "CLK" in pins}
    added = []
    for name, (cell, pins, _) in new.instances.items():
        if "CLK" not in pins or GATE_CELL.match(cell) or TYPE_SUFFIX.sub("", name) in frozen_keys:
            continue
        if not re.fullmatch(r"clk_\w+", pins["CLK"]):
            raise EcoGateError(f"new register {name} is clocked by {pins['CLK']}, not by a clock port")
        held = f"eco_held_{len(added)}"
        connections = []
        for pin in pins:
            if pin == "CLK":
                connections.append(f".CLK({pins['CLK']})")
            elif pin in ("Q", "D"):
                connections.append(f".{pin}({held})")
            elif pin == "RESET_B":
                connections.append(".RESET_B(1'b1)")
            else:
                raise EcoGateError(f"new register {name} has a pin {pin} without a stand-in")
        added.append(f"  wire {held};\n  {cell} {ref(name)} (\n    " + ",\n    ".join(connections) + "\n  );\n")
    position = text.rfind("endmodule")
    return text[:position] + "".join(added) + text[position:], len(added)


def apply(text, edits):
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1])):
        if start < position:
            raise EcoGateError("overlapping edits")
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="pairs the clock gates of a frozen and a new netlist")
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--frozen-out", required=True)
    parser.add_argument("--points-out", required=True)
    parser.add_argument("--new-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        frozen = Netlist(args.frozen)
        new = Netlist(args.new)
        pairs, ungated = pair_gates(frozen, new)
        open(args.new_out, "w").write(rename_gates(new, pairs))
        ungated_text = ungate(frozen, new, ungated)
        open(args.frozen_out, "w").write(ungated_text)
        points_text, held = stand_ins(frozen, new, ungated_text)
        open(args.points_out, "w").write(points_text)
    except EcoGateError as error:
        print(f"ECO GATES FAILED: {error}")
        return 1

    with open(args.report, "w") as report:
        report.write(f"clock gates: {len(frozen.gates())} frozen, {len(new.gates())} new\n")
        same = sum(1 for name, target in pairs.items() if name == target)
        report.write(f"paired under the same name: {same}\n")
        for name, target in sorted(pairs.items()):
            if name != target:
                report.write(f"renamed {name} -> {target}\n")
        for gate in ungated:
            count = len(frozen.registers_on(frozen.gates()[gate]["GCLK"]))
            report.write(f"ungated {gate} ({count} registers clocked without a gate in the new netlist)\n")
        report.write(f"stand-ins for new registers in the checker's copy: {held}\n")
    print(open(args.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
