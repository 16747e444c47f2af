# ------------------------------------------------------------------------------
# sarabande_df_eco.toml  Sign-off configuration of a functional ECO
# ------------------------------------------------------------------------------

# The same limits as the frozen macro. An ECO is named on the command line,
# as make names it: signoff run signoff/sarabande_df_eco.toml -D eco=NAME
include = "signoff/sarabande_df.limits.toml"
name    = "sarabande_df-eco-$eco"
design  = "$build/eco/$eco/design.json"
patience = 4

[vars]
build = "build"
eco   = "unchanged"

# The ECO netlist (the frozen synthesis netlist with the ECO's edits), which
# make proves equal to the patched RTL. Resynthesis of the patched RTL can
# build unchanged operators anew, and the FILLED change's rebuilt multiplier
# left 22 registers undecided against the layout.
[files]
synth = "$build/eco/$eco/eco_netlist/sarabande_df.v"
def   = "$build/eco/$eco/layout/final.def"
gds   = "$build/eco/$eco/layout/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The ECO starts from the routed DEF of the frozen design. It adds, removes
# and rewires cells and reroutes their nets on Metal1 to Metal5, so logic,
# placement and the lower layers are not held. Ports, pins, outline, clock
# trees and the supply layers are.
[frozen]
start  = "$build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a functional ECO changes gates and signal wires only"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/shift.sdc"]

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
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

[decks]
extra_rules = false
