#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patched_design.py  Design file of a patched copy of the sources
# ----------------------------------------------------------------------------

import argparse
import json

parser = argparse.ArgumentParser(description="Write the design file of a patched copy, its paths counted from the project")
parser.add_argument("design", help="design file inside the copy")
parser.add_argument("copy", help="folder of the copy")
parser.add_argument("out", help="design file to write")
parser.add_argument("--period", action="append", default=[], metavar="PORT=NS", help="clock period in ns")
args = parser.parse_args()

design = json.load(open(args.design))
prefix = args.copy + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
design["model"] = prefix + design["model"]

# A clock's period and target both take the grade's period
for setting in args.period:
    port, period = setting.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        raise SystemExit(f"patched_design: no clock {port}")
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)

json.dump(design, open(args.out, "w"), indent=2)
