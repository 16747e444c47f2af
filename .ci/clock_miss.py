#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_miss.py  Clock check failure against its pending row
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
CLOCKS = ("clk_core", "clk_cfg")
FIGURES = {"skew": "skew", "insertion delay": "insertion"}


# Pending row
#
# The row's reason names its corners and modes before the first colon, then
# each clock's recorded figures, for example "slow corner, func and shift
# modes: clk_core skew 0.952 ns and insertion delay 3.472 ns, clk_cfg
# insertion delay 3.113 ns, ...".
def recorded_figures(pending, key):
    rows = [line for line in pending if line.split(None, 1)[:1] == [key]]
    if len(rows) != 1:
        raise ValueError(f"{len(rows)} rows under {key} in signoff/pending")
    reason = rows[0].split(None, 1)[1] if len(rows[0].split(None, 1)) > 1 else ""
    if ":" not in reason:
        raise ValueError(f"row {key} names no corner and mode before a colon")
    scope, figures_text = reason.split(":", 1)
    corners = [corner for corner in CORNERS if re.search(rf"\b{corner}\b", scope)]
    modes = [mode for mode in MODES if re.search(rf"\b{mode}\b", scope)]
    if not corners or not modes:
        raise ValueError(f"row {key} names no corner or no mode: '{scope}'")

    figures = {}
    pattern = r"(skew|insertion delay) ([0-9]+\.[0-9]+) ns"
    for match in re.finditer(rf"\b({'|'.join(CLOCKS)})((?: (?:and )?{pattern})+)", figures_text):
        clock = match.group(1)
        for name, value in re.findall(pattern, match.group(2)):
            figures[(clock, FIGURES[name])] = float(value)
    if not figures:
        raise ValueError(f"row {key} records no figure")
    return corners, modes, figures


# Clock check table
def table_rows(report_lines):
    rows = []
    for line in report_lines:
        fields = line.split()
        if len(fields) < 9 or fields[0] not in CORNERS:
            continue
        corner, mode, clock, pins, least, most, skew, leaf = fields[:8]
        rows.append({
            "corner": corner,
            "mode": mode,
            "clock": clock,
            "insertion": float(most),
            "skew": float(skew),
            "result": " ".join(fields[8:]),
        })
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", action="append", default=[])
    parser.add_argument("--after", type=float, default=0.0)
    args = parser.parse_args()

    faults = []
    try:
        for path in [args.report] + args.log:
            if os.path.getmtime(path) < args.after:
                raise ValueError(f"{path} is older than the check")
        with open(args.pending) as handle:
            corners, modes, figures = recorded_figures(handle.read().splitlines(), args.key)
        with open(args.report) as handle:
            rows = table_rows(handle.read().splitlines())
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    # Errors in any session
    for log in args.log:
        try:
            with open(log) as handle:
                for line in handle:
                    if line.startswith(("Error", "[ERROR")):
                        faults.append(f"{log}: {line.strip()}")
        except OSError as error:
            faults.append(f"no log: {error}")

    # Whole table
    for corner in CORNERS:
        for mode in MODES:
            for clock in CLOCKS:
                found = [row for row in rows
                         if (row["corner"], row["mode"], row["clock"]) == (corner, mode, clock)]
                if len(found) != 1:
                    faults.append(f"{len(found)} rows for {corner} {mode} {clock}")

    # Each failing row recorded, and no worse
    failing = [row for row in rows if row["result"] != "pass"]
    for row in failing:
        where = f"{row['corner']} {row['mode']} {row['clock']}"
        for fault in row["result"].split(", "):
            recorded = figures.get((row["clock"], fault))
            if row["corner"] not in corners or row["mode"] not in modes or recorded is None:
                faults.append(f"{where}: {fault} is not recorded in the pending row")
            elif row[fault] > recorded:
                faults.append(f"{where}: {fault} {row[fault]:.3f} ns is worse than the recorded {recorded:.3f} ns")
            else:
                print(f"listed  {where}: {fault} {row[fault]:.3f} ns, recorded {recorded:.3f} ns")
    if not failing:
        faults.append("the check failed with no failing row in its table")

    for fault in faults:
        print(f"FAIL  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
