# ----------------------------------------------------------------------------
# write_gds.py  GDS of the routed layout with cell and SRAM layouts
# ----------------------------------------------------------------------------

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--cells", action="append", default=[])
parser.add_argument("--map", required=True)
args = parser.parse_args()

# ============================================================================
# Reading
# ============================================================================

config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
config.lef_files = args.lef
config.macro_layout_files = args.cells
config.read_lef_with_def = False

options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)

# ============================================================================
# Checks and writing
# ============================================================================

# Every cell that the DEF places must come with its layout, or the GDS would
# hold an empty abstract where the cell stands
top = layout.top_cell()
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    raise SystemExit("cells without a layout: " + " ".join(empty))

# No dates in the records, so that the GDS and its checksum repeat from build
# to build
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.gds_file, save)
print("wrote %s: top %s, %d cells" % (args.gds_file, top.name, layout.cells()))
