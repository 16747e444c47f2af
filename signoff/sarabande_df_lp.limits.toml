# sarabande_df_lp: limits of the low-power derivative (flat hard macro, one
# level). The function is that of release 1.1, the clocks, port budgets,
# outline and pins those of release 1.1, and the workload power at most 85%
# of release 1.1's 203.5 mW.

kind = "block"
kit = "ihp-sg13g2"
cells = 208000
related_clocks = [["clk_core", "clk_cfg"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.843
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 15.686
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.235]

# Port budgets by interface
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# Start to bearing, from the sustained workload
[[goal]]
figure = "bench_bearing_cycles"
max = 40000

# The outline of release 1.1: 3,775.60 x 1,510.18 um
[[goal]]
figure = "die_area_um2"
max = 5702000

# Workload power: the bench's workload run, func mode, typical corner, at
# most 85% of release 1.1's 203.5 mW on the same run, mode and corner
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 173.0
