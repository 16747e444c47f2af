#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py  Cells of an ECO or spare cells drawn over the layout
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import struct
import zlib

import numpy as np

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?);", re.M | re.S)
PLACED = re.compile(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
MACRO = re.compile(r"^MACRO (\S+)(.*?)^END \1", re.M | re.S)
SIZE = re.compile(r"SIZE ([\d.]+) BY ([\d.]+)")

GREY = (205, 205, 205)
DARK = (110, 110, 110)
RED = (215, 25, 30)
BLUE = (30, 90, 215)
WHITE = (255, 255, 255)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        for match in MACRO.finditer(open(path).read()):
            size = SIZE.search(match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    cells = {}
    for match in COMPONENT.finditer(text[start:end]):
        place = PLACED.search(match.group(3))
        if place:
            cells[match.group(1)] = (match.group(2), int(place.group(1)) / units, int(place.group(2)) / units,
                                     place.group(3))
    return die, cells


def draw(image, box, scale, origin, rect, colour, least=0):
    x0, y0 = origin
    height = image.shape[0]
    left = int((rect[0] - x0) * scale)
    right = max(left + least, int((rect[2] - x0) * scale))
    bottom = int((rect[1] - y0) * scale)
    top = max(bottom + least, int((rect[3] - y0) * scale))
    left, right = max(left, 0), min(right, image.shape[1])
    bottom, top = max(bottom, 0), min(top, height)
    if right > left and top > bottom:
        image[height - top:height - bottom, left:right] = colour


def panel(cells, added, removed, sizes, box, width):
    scale = width / (box[2] - box[0])
    height = int((box[3] - box[1]) * scale)
    image = np.full((height, width, 3), WHITE, dtype=np.uint8)
    origin = (box[0], box[1])
    for name, (master, x, y, orient) in cells.items():
        if name in added or master.startswith("sg13g2_fill"):
            continue
        w, h = sizes.get(master, (0, 0))
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        colour = DARK if w > 100 else GREY
        draw(image, box, scale, origin, (x, y, x + w, y + h), colour)
    marker = max(3, int(2.0 * scale))
    for group, colour in ((removed, BLUE), (added, RED)):
        for master, x, y, orient in group.values():
            w, h = sizes.get(master, (0, 0))
            draw(image, box, scale, origin, (x, y, x + w, y + h), colour, least=marker)
    return image


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="draws the cells that an ECO added and removed, or the cells that a pattern names")
    parser.add_argument("--before", help="DEF before the ECO")
    parser.add_argument("--after", required=True, help="DEF after the ECO, or the layout")
    parser.add_argument("--marked", help="instance name pattern of the cells to draw in red, in place of --before")
    parser.add_argument("--zoom", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="um of the lower panel")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--margin", type=float, default=40.0, help="um around most of the ECO's cells in the lower panel")
    parser.add_argument("out")
    args = parser.parse_args()
    if (args.before is None) == (args.marked is None):
        parser.error("give either --before or --marked")

    sizes = read_sizes(args.lef)
    die, after = read_def(args.after)
    if args.marked:
        added = {name: cell for name, cell in after.items() if fnmatch.fnmatchcase(name, args.marked)}
        removed = {}
        if not added:
            raise SystemExit(f"eco_picture: no cell matches {args.marked}")
    else:
        _, before = read_def(args.before)
        added = {name: cell for name, cell in after.items()
                 if name not in before and not cell[0].startswith("sg13g2_fill")}
        removed = {name: cell for name, cell in before.items()
                   if name not in after and not cell[0].startswith("sg13g2_fill")}

    whole = panel(after, added, removed, sizes, die, args.width)
    if args.zoom:
        zoom_box = list(args.zoom)
    else:
        xs = [cell[1] for cell in list(added.values()) + list(removed.values())]
        ys = [cell[2] for cell in list(added.values()) + list(removed.values())]
        # The lower panel shows where most of the change lies, so a few
        # repeaters far away do not widen it
        low_x, high_x = np.percentile(xs, [5, 95])
        low_y, high_y = np.percentile(ys, [5, 95])
        zoom_box = [max(die[0], low_x - args.margin), max(die[1], low_y - args.margin),
                    min(die[2], high_x + args.margin), min(die[3], high_y + args.margin)]
    zoom = panel(after, added, removed, sizes, zoom_box, args.width)
    gap = np.full((12, args.width, 3), WHITE, dtype=np.uint8)
    write_png(args.out, np.concatenate([whole, gap, zoom]))
    if args.marked:
        print(f"{args.out}: {len(added)} cells {args.marked} (red); lower panel "
              f"{zoom_box[0]:.0f} {zoom_box[1]:.0f} to {zoom_box[2]:.0f} {zoom_box[3]:.0f} um")
    else:
        print(f"{args.out}: {len(added)} cells added (red), {len(removed)} removed (blue); lower panel "
              f"{zoom_box[0]:.0f} {zoom_box[1]:.0f} to {zoom_box[2]:.0f} {zoom_box[3]:.0f} um")


if __name__ == "__main__":
    main()
