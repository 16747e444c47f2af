# sarabande_df_140: limits of the 140 MHz speed grade (flat hard macro, one
# level). The function is that of release 1.1, the outline and pins those of
# the 127.5 MHz grade, and the port budgets the same absolute delays.

kind = "block"
kit = "ihp-sg13g2"
cells = 208000
related_clocks = [["clk_core", "clk_cfg"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode: clk_core at 140 MHz, clk_cfg divided by two from the same
# source; scan shift unchanged at 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.235]

# Port budgets by interface, the same delays as at 127.5 MHz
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

# Start to bearing, from the sustained workload, in cycles as at 127.5 MHz
[[goal]]
figure = "bench_bearing_cycles"
max = 40000

# The outline of the 127.5 MHz grade: 3,775.60 x 1,510.18 um
[[goal]]
figure = "die_area_um2"
max = 5702000
