#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_structure.py  Reset ports reach only synchroniser inputs
# ----------------------------------------------------------------------------
"""With test mode held off, a reset port may drive only the D input of the
first stage of a two-stage synchroniser, and that stage may feed only the
second. Every asynchronous pin of every flip-flop must then be driven from
registers alone.

The RTL is read and flattened by Yosys (read_slang), the held inputs are tied
to their values and constants are propagated. The netlist is walked bit by
bit, treating every combinational cell as connecting each of its inputs to
each of its outputs.
"""

import argparse
import json
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# ============================================================================
# Cell classes
# ============================================================================

ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
STORAGE = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
    "$sdff", "$sdffe", "$sdffce", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}

PRINT_LIMIT = 40


def fail(message):
    print(f"RESET STRUCTURE FAILED: {message}")
    sys.exit(1)


# ============================================================================
# Netlist
# ============================================================================

KIT_MUX_MODEL = """module sg13g2_mux2_1 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule"""


def run_yosys(top, files, liberty, holds, out_dir):
    script = out_dir / "reset_structure.ys"
    netlist = out_dir / "reset_structure.json"
    log = out_dir / "reset_structure.yosys.log"
    lines = [f"read_liberty -lib {lib}" for lib in liberty]
    # The reset wrappers' test-mode select is a kit mux. It gets its function
    # here, so that a held select cuts the input that it does not choose.
    lines += ["read_verilog -overwrite <<EOT", KIT_MUX_MODEL, "EOT"]
    lines += [
        f"read_slang --ignore-assertions --top {top} {' '.join(files)}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory",
        f"cd {top}",
    ]
    for name, value in holds.items():
        lines += [f"delete -input w:{name}", f"connect -set {name} 1'b{value}"]
    lines += ["cd", "opt_expr", "opt_clean", f"write_json {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    netlist.unlink(missing_ok=True)
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                env={**os.environ, "TMPDIR": "/tmp"})
    except FileNotFoundError:
        fail("no yosys on the path")
    if result.returncode != 0 or not netlist.exists():
        print(result.stdout[-2000:])
        fail(f"Yosys did not read the RTL (exit {result.returncode}), see {log}")
    return json.loads(netlist.read_text())


class Netlist:
    def __init__(self, module):
        self.module = module
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        self.loads = defaultdict(list)
        self.driver = {}
        for cell_name, cell in module["cells"].items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin, "input")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (cell_name, pin, index)
                    else:
                        self.loads[bit].append((cell_name, pin, index))
        for port_name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if not isinstance(bit, int):
                    continue
                if port["direction"] == "input":
                    self.driver[bit] = ("<port>", port_name, index)
                else:
                    self.loads[bit].append(("<port>", port_name, index))

    def cell(self, name):
        return self.module["cells"][name]

    def kind(self, name):
        if name == "<port>":
            return "port"
        cell_type = self.cell(name)["type"]
        if cell_type in STORAGE:
            return "storage"
        if not cell_type.startswith("$"):
            return "macro"
        return "logic"

    def name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def register(self, cell_name):
        if cell_name.startswith("$driver$"):
            return cell_name[len("$driver$"):]
        cell = self.cell(cell_name)
        return self.name(cell["connections"]["Q"][0]) if "Q" in cell["connections"] else cell_name

    def outputs(self, cell_name):
        cell = self.cell(cell_name)
        return [bit for pin, bits in cell["connections"].items()
                if cell["port_directions"].get(pin) == "output" for bit in bits if isinstance(bit, int)]

    def inputs(self, cell_name):
        cell = self.cell(cell_name)
        return [bit for pin, bits in cell["connections"].items()
                if cell["port_directions"].get(pin, "input") == "input" for bit in bits if isinstance(bit, int)]

    def describe(self, cell_name):
        if cell_name == "<port>":
            return "a port"
        if self.kind(cell_name) == "storage":
            return self.register(cell_name)
        return f"{cell_name} ({self.cell(cell_name)['type']})"

    def clock(self, cell_name):
        bits = self.cell(cell_name)["connections"].get("CLK", [])
        return self.name(bits[0]) if bits and isinstance(bits[0], int) else "none"


# ============================================================================
# Walks
# ============================================================================

def forward_sinks(netlist, start_bits):
    """Storage, macro and port pins that the start bits reach through logic."""
    sinks = set()
    seen = set(start_bits)
    stack = list(start_bits)
    while stack:
        bit = stack.pop()
        for cell_name, pin, index in netlist.loads[bit]:
            if netlist.kind(cell_name) == "logic":
                for out in netlist.outputs(cell_name):
                    if out not in seen:
                        seen.add(out)
                        stack.append(out)
            else:
                sinks.add((cell_name, pin, index))
    return sinks


def backward_sources(netlist, start_bits):
    """Ports, storage and macro outputs behind the start bits."""
    sources = set()
    seen = set(start_bits)
    stack = list(start_bits)
    while stack:
        bit = stack.pop()
        if bit not in netlist.driver:
            sources.add(("<undriven>", netlist.name(bit), 0))
            continue
        cell_name, pin, index = netlist.driver[bit]
        if netlist.kind(cell_name) == "logic":
            for bit_in in netlist.inputs(cell_name):
                if bit_in not in seen:
                    seen.add(bit_in)
                    stack.append(bit_in)
        else:
            sources.add((cell_name, pin, index))
    return sources


def first_stage_problem(netlist, cell_name):
    """None when the register feeds exactly one D input of a register on its own clock."""
    cell = netlist.cell(cell_name)
    if cell["type"] in LATCHES or "Q" not in cell["connections"]:
        return "is not a flip-flop"
    loads = netlist.loads[cell["connections"]["Q"][0]]
    if len(loads) != 1:
        return f"feeds {len(loads)} pins"
    load_cell, load_pin, _ = loads[0]
    if netlist.kind(load_cell) != "storage" or load_pin != "D":
        return f"feeds pin {load_pin} of {netlist.describe(load_cell)}"
    if netlist.clock(load_cell) != netlist.clock(cell_name):
        return f"feeds {netlist.register(load_cell)} on another clock"
    return None


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--liberty", action="append", default=[], help="cell or macro library, read as black boxes")
    parser.add_argument("--hold", action="append", default=[], help="input held at a value, NAME=0 or NAME=1")
    parser.add_argument("--out", required=True, help="folder for the script, netlist and log")
    parser.add_argument("files", nargs="*", help="RTL files (default: those of the design file)")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    files = args.files or design["files"]
    resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets") or []]
    holds = {}
    for hold in args.hold:
        name, _, value = hold.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {hold}: the value must be 0 or 1")
        holds[name] = value
    for path in files + args.liberty:
        if not Path(path).is_file():
            fail(f"no file {path}")
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    data = run_yosys(top, files, args.liberty, holds, out_dir)
    if top not in data["modules"]:
        fail(f"no module {top} in the netlist")
    netlist = Netlist(data["modules"][top])
    ports = netlist.module["ports"]
    for name in resets:
        if name not in ports:
            fail(f"no port {name} on {top}")
    for name in holds:
        if name in ports or name not in netlist.module["netnames"]:
            fail(f"input {name} of {top} was not held")

    storage = [name for name in netlist.module["cells"] if netlist.kind(name) == "storage"]
    asynchronous = [(name, pin) for name in storage for pin in netlist.cell(name)["connections"] if pin in ASYNC_PINS]
    print(f"{top}: {len(storage)} storage cells, {len(asynchronous)} asynchronous pins, "
          f"held {', '.join(f'{name}={value}' for name, value in holds.items()) or 'nothing'}")
    findings = []

    # forward from each reset port
    first_stages = set()
    for reset in resets:
        sinks = forward_sinks(netlist, [bit for bit in ports[reset]["bits"] if isinstance(bit, int)])
        if not sinks:
            findings.append(f"{reset} reaches no register")
        for cell_name, pin, _ in sorted(sinks):
            if cell_name == "<port>":
                findings.append(f"{reset} reaches output port {pin}")
            elif netlist.kind(cell_name) == "macro":
                findings.append(f"{reset} reaches pin {pin} of {netlist.describe(cell_name)}")
            elif pin in ASYNC_PINS:
                findings.append(f"{reset} reaches asynchronous pin {pin} of {netlist.register(cell_name)} "
                                f"(clock {netlist.clock(cell_name)})")
            elif pin == "D":
                problem = first_stage_problem(netlist, cell_name)
                if problem:
                    findings.append(f"{reset} reaches D of {netlist.register(cell_name)}, which {problem}")
                else:
                    first_stages.add(cell_name)
                    print(f"  {reset:<12} synchroniser {netlist.register(cell_name)} -> "
                          f"{netlist.register(netlist.loads[netlist.cell(cell_name)['connections']['Q'][0]][0][0])} "
                          f"(clock {netlist.clock(cell_name)})")
            else:
                findings.append(f"{reset} reaches pin {pin} of {netlist.register(cell_name)} "
                                f"(clock {netlist.clock(cell_name)})")

    # backward from every asynchronous pin
    from_port = defaultdict(set)
    for cell_name, pin in asynchronous:
        bits = [bit for bit in netlist.cell(cell_name)["connections"][pin] if isinstance(bit, int)]
        for source_cell, source_pin, _ in backward_sources(netlist, bits):
            if source_cell in ("<port>", "<undriven>") or netlist.kind(source_cell) == "macro":
                from_port[(source_cell, source_pin)].add(f"{pin} of {netlist.register(cell_name)}")
    for (source_cell, source_pin), pins in sorted(from_port.items()):
        what = {"<port>": "input port", "<undriven>": "undriven net"}.get(source_cell, f"output of {source_cell}")
        sample = sorted(pins)[:4]
        more = f" and {len(pins) - 4} more" if len(pins) > 4 else ""
        findings.append(f"{what} {source_pin} drives {len(pins)} asynchronous pins: {', '.join(sample)}{more}")

    # result
    print(f"  {len(first_stages)} synchroniser first stages take a reset port")
    findings = list(dict.fromkeys(findings))
    for finding in findings[:PRINT_LIMIT]:
        print(f"  FOUND {finding}")
    if len(findings) > PRINT_LIMIT:
        print(f"  ... and {len(findings) - PRINT_LIMIT} more")
    if findings:
        fail(f"{len(findings)} findings")
    print(f"RESET STRUCTURE PASSED: reset ports reach only {len(first_stages)} synchroniser inputs, "
          f"{len(asynchronous)} asynchronous pins are driven from registers")


if __name__ == "__main__":
    main()
