# ------------------------------------------------------------------------------
# sarabande_df_lp.toml  Sign-off configuration of the low-power derivative
# ------------------------------------------------------------------------------

# Release 1.3: release 1.1's function at 127.5 MHz with the RTL's power
# changes and spare cells, as make grade-gds GRADE=lp builds it in its own
# folder with its own design file and SDC
include = "signoff/sarabande_df_lp.limits.toml"
design  = "$grade/design.json"
patience = 4

[vars]
build  = "build"
grade  = "build/grade_lp"
layout = "final"

# Power is judged on earlier stages with -D layout=STAGE
[files]
synth = "$grade/synth/sarabande_df.v"
def   = "$grade/layout/$layout.def"
gds   = "$grade/layout/final.gds"

# ------------------------------------------------------------------------------
# Footprint
# ------------------------------------------------------------------------------

# The derivative replaces release 1.1 on the chip, so its ports, pins and outline
# are held to release 1.1's routed DEF (make eco-functional
# ECO_PATCH=eco/filled.patch), and nothing is drawn on TopMetal2
[frozen]
start  = "$build/eco/filled/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia2", "TopMetal2"]
reason = "the derivative is a drop-in for release 1.1: same pins, pin order and outline, and TopMetal2 left to the chip; its logic, placement, wires and trees are built anew"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$grade/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$grade/sdc/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and the 32 chains stitched after placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are 32-bit words at byte addresses, so address bits 1 and 0 are ignored, and no register has bits 31 to 28 (interface document, register map)"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each raw reset reaches only a two-stage level synchroniser in the other clock, and its own domain's reset asserts from that register on its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "test_mode selects the raw resets for scan, and the level synchronisers in the other clock still sample them"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# As for release 1.1: the group bench stalls a group alone at the segment end.
# The mutant check builds it on the unmutated group RTL.
[[extra_bench]]
top      = "frequency_group_tb"
files    = ["$grade/source/tb/frequency_group_tb.sv"]
plusargs = ["+test=sweep", "+test=sweep +length=17 +seed=2", "+test=stalls +seed=3"]

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make grade-handoff GRADE=lp builds the derivative's package, and make
# grade-views GRADE=lp copies its small files into views/grade_lp/. The pins
# are release 1.1's, so the pin table is compared with the committed one.
[[rebuilt]]
committed = "views/grade_lp/sarabande_df.lef"
built     = "$grade/handoff/sarabande_df.lef"

[[rebuilt]]
committed = "views/grade_lp/*.lib"
built     = "$grade/handoff/*.lib"

[[rebuilt]]
committed = "views/grade_lp/*.sdc"
built     = "$grade/handoff/*.sdc"

[[rebuilt]]
committed = "views/grade_lp/sarabande_df_paths.rpt"
built     = "$grade/handoff/sarabande_df_paths.rpt"

[[rebuilt]]
committed = "views/grade_lp/sarabande_df_pins.csv"
built     = "$grade/handoff/sarabande_df_pins.csv"

[[rebuilt]]
committed = "doc/pin_table.rst"
built     = "$grade/reports/pin_table.rst"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# As for the other levels, the extra rules run on their own (make grade-drc-extra)
[decks]
extra_rules = false
