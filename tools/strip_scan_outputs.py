#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_scan_outputs.py  Netlist copy without its scan outputs
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def strip_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"no module {top}")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body = text[header.end():]

    # The declarations turn into wires, so that the cells driving the old
    # ports keep a net to drive
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")

    return f"{text[:header.start()]}module {top} ({kept});{body}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="sarabande_df")
    parser.add_argument("--port", action="append", dest="ports")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    text = strip_ports(text, arguments.top, arguments.ports or ["scan_out"])
    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
