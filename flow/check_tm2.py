#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_tm2.py  Empty TopMetal2 and the TM2.bR wide-line spacing
# ----------------------------------------------------------------------------

import argparse
import json
import sys

import klayout.db as db

TOP_METAL2 = 134
TOP_METAL2_DRAWING = (134, 0)
INDUCTOR = (27, 0)

# Least spacing is looked for up to this many rule distances
MEASURE_RANGE = 10


def read_layout(path, lef_files, layer_map):
    options = db.LoadLayoutOptions()
    if path.endswith(".def") or path.endswith(".def.gz"):
        if not lef_files or not layer_map:
            sys.exit(f"{path}: a DEF needs --lef and --map")
        config = db.LEFDEFReaderConfiguration()
        config.lef_files = lef_files
        config.map_file = layer_map
        config.read_lef_with_def = False
        options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"no cell {name} in the layout")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{len(tops)} top cells: name one with --top")
    return tops[0]


def region_of(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def count_shapes(layout, cell, layer=None):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if layer is not None and info.layer != layer:
            continue
        shapes = cell.begin_shapes_rec(index)
        total = 0
        while not shapes.at_end():
            total += 1
            shapes.next()
        if total:
            counts[f"{info.layer}/{info.datatype}"] = total
    return counts


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 check of a GDS or DEF")
    parser.add_argument("layout", help="GDS or DEF file")
    parser.add_argument("--top", help="top cell, where the file holds several")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, for a DEF")
    parser.add_argument("--map", help="layer map, for a DEF")
    parser.add_argument("--rules", required=True, help="the kit's rule values (JSON)")
    args = parser.parse_args()

    with open(args.rules) as rule_file:
        rules = json.load(rule_file)["drc_rules"]
    space = float(rules["TM2_bR"])
    width = float(rules["TM2_bR_w"])
    run = float(rules["TM2_bR_cr"])

    layout = read_layout(args.layout, args.lef, args.map)
    cell = top_cell(layout, args.top)
    dbu = layout.dbu

    # Shapes of any datatype count, pins, fill and text included
    shape_counts = count_shapes(layout, cell, TOP_METAL2)
    shape_total = sum(shape_counts.values())
    read_total = sum(count_shapes(layout, cell).values())

    # TM2.bR as the kit's deck states it: lines wider than the width survive
    # shrinking and growing by half of it, and every TopMetal2 edge is held
    # apart from them where the two run side by side for more than the length.
    metal = region_of(layout, cell, *TOP_METAL2_DRAWING).merged()
    lines = metal - region_of(layout, cell, *INDUCTOR)
    half = int(round(width / 2 / dbu))
    wide = lines.sized(-half).sized(half)
    run_limit = int(round(run / dbu)) + 1

    # Shielding is off, because each wide line lies in both inputs and its
    # own outline then hides a neighbour that is wide too. A pair of wide
    # lines is found from both sides, so pairs are counted once by their box.
    def spacing_pairs(distance):
        pairs = metal.separation_check(
            wide, int(round(distance / dbu)), False, db.Region.Euclidian, None, run_limit, None, False)
        unique = {}
        for pair in pairs.each():
            unique.setdefault(pair.bbox().to_s(), pair)
        return list(unique.values())

    violations = spacing_pairs(space)
    nearby = spacing_pairs(space * MEASURE_RANGE)
    least = min((pair.distance() * dbu for pair in nearby), default=None)

    print(f"TopMetal2 check of {args.layout} (top cell {cell.name})")
    print()
    print(f"{'Item':<42}  {'Value':>10}  Limit")
    print(f"{'-' * 42}  {'-' * 10}  -----")
    print(f"{'Shapes read on every layer':<42}  {read_total:>10}  over 0")
    detail = ", ".join(f"{key}: {value}" for key, value in sorted(shape_counts.items()))
    print(f"{'Shapes on TopMetal2':<42}  {shape_total:>10}  0  {detail}".rstrip())
    print(f"{'TopMetal2 lines wider than %.1f um' % width:<42}  {wide.count():>10}")
    if least is None:
        measured = f"none < {space * MEASURE_RANGE:.1f}"
    else:
        measured = f"{least:.3f}"
    print(f"{'TM2.bR least space, run over %.1f um (um)' % run:<42}  {measured:>10}  {space:.3f}")
    print(f"{'TM2.bR violations':<42}  {len(violations):>10}  0")
    for pair in violations[:10]:
        box = pair.bbox()
        print(f"  space {pair.distance() * dbu:.3f} um at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f})"
              f" to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    if read_total == 0 or shape_total or violations:
        print("TM2 CHECK FAILED")
        return 1
    print("TM2 check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
