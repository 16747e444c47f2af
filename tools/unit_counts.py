#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_counts.py  Cell count and area by unit from gatesyn's report
# ----------------------------------------------------------------------------
import collections
import re
import sys


def read_modules(path):
    modules, name, top = {}, None, None
    for line in open(path):
        if line.startswith("==="):
            heading = re.match(r"=== (\S+) ===$", line.strip())
            name = heading[1] if heading else None
            if name:
                modules[name] = {"cells": 0, "area": 0.0, "children": collections.Counter()}
        elif name and (own := re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)):
            modules[name]["cells"] = int(own[1])
            modules[name]["area"] = float(own[2])
        elif name and (child := re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)):
            modules[name]["children"][child[2]] += int(child[1])
        elif found := re.search(r"Chip area for top module '\\(\S+)'", line):
            top = found[1]
    return modules, top


def unit_of(name):
    """A module's variants (m$1, m__hash) count as the module."""
    return re.sub(r"(\$\d+|__[0-9a-f]+)$", "", name)


def main():
    modules, top = read_modules(sys.argv[1])
    instances, cells, area = collections.Counter(), collections.Counter(), collections.Counter()

    def walk(name, copies):
        module = modules[name]
        unit = unit_of(name)
        instances[unit] += copies
        cells[unit] += copies * module["cells"]
        area[unit] += copies * module["area"]
        for child, count in module["children"].items():
            if child in modules:
                walk(child, copies * count)

    walk(top, 1)
    own_total = sum(cells.values())
    print(f"{'unit':<20} {'instances':>9} {'cells':>9} {'cells each':>10} {'area (um2)':>12}")
    for unit in sorted(cells, key=lambda unit: -cells[unit]):
        each = cells[unit] / instances[unit]
        print(f"{unit:<20} {instances[unit]:>9} {cells[unit]:>9} {each:>10.0f} {area[unit]:>12.0f}")
    print(f"{'total':<20} {'':>9} {own_total:>9} {'':>10} {sum(area.values()):>12.0f}")


if __name__ == "__main__":
    main()
