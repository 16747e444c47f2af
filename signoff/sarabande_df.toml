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
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each raw reset reaches only two-stage reset synchronisers, one in each clock"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "test_mode selects the raw resets for scan"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
