# ------------------------------------------------------------------------------
# sarabande_df_filled.toml  Sign-off configuration of the FILLED ECO
# ------------------------------------------------------------------------------

# Release 1.1: the layout of release 1.0 with the ECO of eco/filled.patch, as
# make eco-functional ECO_PATCH=eco/filled.patch builds it. The limits are
# those of the macro.
include = "signoff/sarabande_df.limits.toml"
name    = "sarabande_df-filled"
design  = "$build/eco/$eco/design.json"
patience = 4

[vars]
build = "build"
eco   = "filled"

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

# The ECO starts from the routed DEF of release 1.0. It places new cells and
# reroutes their nets on Metal1 to Metal5, so logic, placement and the lower
# layers are not held. Ports, pins, outline and the supply layers are. The
# clock trees are held but for the three new registers, which join leaves of
# clk_cfg's tree.
[frozen]
start  = "$build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_register_file.irq_enable[3]$_DFFE_PN0P_", "u_register_file.sticky[3]$_DFF_PN0_",
          "u_register_file.full_copy$_DFF_PN1_"]
reason = "a functional ECO changes gates and signal wires only, and the registers of STATUS[11] FILLED, IRQ_ENABLE[3] and the register file's copy of FULL are new sinks of clk_cfg's tree"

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
# Benches
# ------------------------------------------------------------------------------

# The surface writer stalls the groups only after totals_done, so at the top
# no stall meets the segment-end work. This bench stalls a group alone there.
# The mutant check builds it on the unmutated group RTL, so it adds coverage
# runs but catches no mutant.
[[extra_bench]]
top      = "frequency_group_tb"
files    = ["$build/eco/$eco/source/tb/frequency_group_tb.sv"]
plusargs = ["+test=sweep", "+test=sweep +length=17 +seed=2", "+test=stalls +seed=3"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make eco-handoff builds the package of release 1.1, and make eco-views
# copies its small files into views/filled/. The pins are those of release
# 1.0, so the pin table is compared with the committed one.
[[rebuilt]]
committed = "views/filled/sarabande_df.lef"
built     = "$build/eco/$eco/handoff/sarabande_df.lef"

[[rebuilt]]
committed = "views/filled/*.lib"
built     = "$build/eco/$eco/handoff/*.lib"

[[rebuilt]]
committed = "views/filled/*.sdc"
built     = "$build/eco/$eco/handoff/*.sdc"

[[rebuilt]]
committed = "views/filled/sarabande_df_paths.rpt"
built     = "$build/eco/$eco/handoff/sarabande_df_paths.rpt"

[[rebuilt]]
committed = "views/filled/sarabande_df_pins.csv"
built     = "$build/eco/$eco/handoff/sarabande_df_pins.csv"

[[rebuilt]]
committed = "doc/pin_table.rst"
built     = "$build/eco/$eco/reports/pin_table.rst"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

# No existing cell moves, and the change stays small: at most 1% of the
# 153,123 placed cells of release 1.0 added or removed, and 3% of its
# 153,995 nets rerouted, the router's moves of neighbouring wires included.
# Setup keeps within the record's tolerance of release 1.0's +0.521 ns (2% of
# the 7.843 ns period). The same tolerance around hold's +0.059 ns reaches
# below zero, so the slack check's bound of zero holds there.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1531

[[goal]]
figure = "cells_removed"
max = 1531

[[goal]]
figure = "nets_rerouted"
max = 4619

[[goal]]
figure = "setup_slack_ns"
min = 0.364

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# As for release 1.0, the extra rules are left out of the whole run and run
# on their own
[decks]
extra_rules = false
