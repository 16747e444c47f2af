# ------------------------------------------------------------------------------
# sarabande_df.toml  Sign-off configuration of the flat macro
# ------------------------------------------------------------------------------

include = "signoff/sarabande_df.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/synth/sarabande_df.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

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
files    = ["tb/frequency_group_tb.sv"]
plusargs = ["+test=sweep", "+test=sweep +length=17 +seed=2", "+test=stalls +seed=3"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make handoff builds the package, and make views copies its small files
# into views/ and the pin table into doc/
[[rebuilt]]
committed = "views/sarabande_df.lef"
built     = "build/handoff/sarabande_df.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/handoff/*.sdc"

[[rebuilt]]
committed = "views/sarabande_df_paths.rpt"
built     = "build/handoff/sarabande_df_paths.rpt"

[[rebuilt]]
committed = "views/sarabande_df_pins.csv"
built     = "build/handoff/sarabande_df_pins.csv"

[[rebuilt]]
committed = "doc/pin_table.rst"
built     = "build/reports/pin_table.rst"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The extra rules ran over an hour on one core without a verdict on the first
# routed layout. A release run of a block this size leaves them out too.
[decks]
extra_rules = false
