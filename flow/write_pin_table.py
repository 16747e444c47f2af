#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# write_pin_table.py  Pin and supply strap tables from the routed DEF
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys

EDGE_ORDER = ["West", "South", "North", "East"]


def transform(rect, origin, orientation):
    """Pin shape in die coordinates, from its offsets about the placement point."""
    (x1, y1), (x2, y2) = rect
    turns = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }
    if orientation not in turns:
        raise ValueError(f"unknown orientation {orientation}")
    corners = [turns[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = sorted(x + origin[0] for x, _ in corners)
    ys = sorted(y + origin[1] for _, y in corners)
    return xs[0], ys[0], xs[1], ys[1]


def read_pins(path):
    units = None
    die = None
    pins = []
    statement = ""
    in_pins = False
    with open(path) as lines:
        for line in lines:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ValueError(f"die area is not a rectangle: {line.strip()}")
                    die = numbers
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            statement += line
            if line.rstrip().endswith(";"):
                pins.append(parse_pin(statement))
                statement = ""
    if units is None or die is None or not in_pins:
        raise ValueError(f"{path}: no units, die area or pins section")
    if statement.strip():
        raise ValueError(f"{path}: unfinished pin statement: {statement.strip()[:80]}")
    return units, die, pins


def parse_pin(text):
    words = text.split()
    if words[0] != "-":
        raise ValueError(f"unparsed pin statement: {text.strip()[:80]}")
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    if direction:
        pin["direction"] = direction.group(1)
    use = re.search(r"\+ USE (\w+)", text)
    if use:
        pin["use"] = use.group(1)
    if "POLYGON" in text:
        raise ValueError(f"{pin['name']}: polygon pin shapes are not read")
    ports = re.split(r"\+ PORT\b", text)[1:] or [text]
    for port in ports:
        rects = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not rects or not place:
            raise ValueError(f"{pin['name']}: pin without a placed shape")
        origin = (int(place.group(1)), int(place.group(2)))
        for layer, x1, y1, x2, y2 in rects:
            box = transform(((int(x1), int(y1)), (int(x2), int(y2))), origin, place.group(3))
            pin["shapes"].append((layer, box))
    return pin


def edge_of(box, die):
    left, bottom, right, top = die
    edges = []
    if box[0] == left:
        edges.append("West")
    if box[2] == right:
        edges.append("East")
    if box[1] == bottom:
        edges.append("South")
    if box[3] == top:
        edges.append("North")
    if len(edges) != 1:
        raise ValueError(f"pin shape {box} touches {len(edges)} die edges")
    return edges[0]


def um(value, units):
    return f"{value / units:.3f}"


def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append(rule)
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin and supply strap tables from a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    left, bottom = die[0], die[1]

    # Signal pins, along each edge in turn
    signals = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError(f"{pin['name']}: {len(pin['shapes'])} shapes, one expected")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die)
        along = box[2] - box[0] if edge in ("South", "North") else box[3] - box[1]
        centre = ((box[0] + box[2]) / 2 - left, (box[1] + box[3]) / 2 - bottom)
        position = centre[1] if edge in ("West", "East") else centre[0]
        signals.append((EDGE_ORDER.index(edge), position, pin["name"], pin["direction"].lower(), edge,
                        layer, um(centre[0], units), um(centre[1], units), um(along, units)))
    signals.sort(key=lambda row: (row[0], row[1], row[2]))
    signal_rows = [row[2:] for row in signals]

    # Supply straps, one row a net
    strap_rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        widths = {box[2] - box[0] for _, box in pin["shapes"]}
        centres = sorted((box[0] + box[2]) / 2 - left for _, box in pin["shapes"])
        pitches = {round(b - a) for a, b in zip(centres, centres[1:])}
        if len(layers) != 1 or len(widths) != 1 or len(pitches) > 1:
            raise ValueError(f"{pin['name']}: straps of mixed layer, width or pitch")
        low = min(box[1] for _, box in pin["shapes"]) - bottom
        high = max(box[3] for _, box in pin["shapes"]) - bottom
        strap_rows.append((pin["name"], layers.pop(), str(len(centres)), um(widths.pop(), units),
                           um(pitches.pop() if pitches else 0, units), um(centres[0], units),
                           um(centres[-1], units), f"{um(low, units)} to {um(high, units)}"))
    if not strap_rows:
        raise ValueError("no supply pins")

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "direction", "edge", "layer", "x_um", "y_um", "width_um"])
        writer.writerows(signal_rows)

    lines = [".. Generated by make handoff from the routed layout's DEF. Do not edit.", ""]
    lines += rst_table("Signal pins", ["Port", "Direction", "Edge", "Layer", "x (um)", "y (um)", "Width (um)"],
                       signal_rows)
    lines.append("")
    lines += rst_table("Supply straps", ["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "First x (um)",
                                         "Last x (um)", "y (um)"], strap_rows)
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{len(signal_rows)} signal pins and {len(strap_rows)} supply nets from {args.def_file}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"Error: {error}", file=sys.stderr)
        sys.exit(1)
