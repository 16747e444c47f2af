#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# open_items.py  Open sign-off items against their pending rows
# ------------------------------------------------------------------------------

import json
import re
import sys

# Exit codes
NOTHING_OPEN = 0
FAULT = 1
LISTED = 3

# A pending row's reason opens with the figures that it records, and the
# sign-off item text gives the same figures for the run
RULES = {
    "slew": (re.compile(r"^(\d+) pins? over, worst ([0-9]+\.[0-9]+) ns"),
             re.compile(r"^(\d+) pins? over; worst \S+ ([0-9]+\.[0-9]+) ns")),
}


def judge(check_name, item):
    name = item.get("name", "")
    kind = name.split("/", 1)[0]
    if kind not in RULES:
        return f"{check_name}:{name} is open, and no rule reads its figures"
    recorded_rule, measured_rule = RULES[kind]
    recorded = recorded_rule.search(item.get("pending", ""))
    measured = measured_rule.search(item.get("text", ""))
    if not recorded:
        return f"{check_name}:{name}: the pending row records no figures ('{item.get('pending', '')}')"
    if not measured:
        return f"{check_name}:{name}: figures not read from '{item.get('text', '')}'"
    count, worst = int(measured.group(1)), float(measured.group(2))
    count_limit, worst_limit = int(recorded.group(1)), float(recorded.group(2))
    if count > count_limit or round(worst, 3) > worst_limit:
        return (f"{check_name}:{name}: {count} over, worst {worst:.3f} ns, "
                f"worse than the recorded {count_limit}, {worst_limit:.3f} ns")
    print(f"listed  {check_name}:{name}: {count} over, worst {worst:.3f} ns, "
          f"recorded {count_limit}, {worst_limit:.3f} ns")
    return None


def main():
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
    except (IndexError, OSError, ValueError) as error:
        print(f"FAIL  no sign-off report: {error}")
        return FAULT

    faults = []
    listed = 0
    for check_name, check in report.get("checks", {}).items():
        status = check.get("status")
        if status in ("pass", "n/a"):
            continue
        if status != "open":
            faults.append(f"{check_name} is {status}")
            continue
        open_items = [item for item in check.get("items", []) if item.get("status") != "pass"]
        if not open_items:
            faults.append(f"{check_name} is open as a whole, so no figure can be compared")
        for item in open_items:
            fault = judge(check_name, item)
            if fault:
                faults.append(fault)
            else:
                listed += 1

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        return FAULT
    return LISTED if listed else NOTHING_OPEN


if __name__ == "__main__":
    sys.exit(main())
