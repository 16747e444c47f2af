# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints for sarabande_df
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# One source, rising edges aligned, so no clock groups
create_clock -name clk_core -period 7.843  -waveform {0 3.9215} [get_ports clk_core]
create_clock -name clk_cfg  -period 15.686 -waveform {0 7.843}  [get_ports clk_cfg]

set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Functional mode: clock gates follow their enables and the synchronised
# resets drive the registers.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: no shift, so the scan data pins are not timed here.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# Samples
set core_edge [at_mean_arrival clk_core]
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_edge -min 0.0 $sample_inputs
set_input_delay {*}$core_edge -max 3.1 $sample_inputs

# Result stream
set_input_delay  {*}$core_edge -min 0.0 [get_ports res_ready]
set_input_delay  {*}$core_edge -max 3.9 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -min 0.0 $result_outputs
set_output_delay {*}$core_edge -max 3.9 $result_outputs

# The scan ports carry no data in this mode, and the shift mode times them.
# Their delays stand only so that every port is constrained. The outputs
# are cut. The inputs keep a bound of one clk_core period instead, because
# the chains of clk_cfg flops start at ports timed on clk_core, and a cut
# would leave that crossing unbounded.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_edge -min 0.0 $scan_inputs
set_input_delay  {*}$core_edge -max 0.0 $scan_inputs
set_output_delay {*}$core_edge -min 0.0 $scan_outputs
set_output_delay {*}$core_edge -max 0.0 $scan_outputs
set_max_delay 7.843 -from $scan_inputs
set_false_path -to $scan_outputs

# Register bus
set cfg_edge [at_mean_arrival clk_cfg]
set bus_inputs [get_ports {s_axi_*} -filter "direction == input"]
set_input_delay  {*}$cfg_edge -min 0.0 $bus_inputs
set_input_delay  {*}$cfg_edge -max 7.1 $bus_inputs
set bus_outputs [get_ports {s_axi_*} -filter "direction == output"]
set_output_delay {*}$cfg_edge -min 0.0 $bus_outputs
set_output_delay {*}$cfg_edge -max 7.1 $bus_outputs

# Interrupt
set_output_delay {*}$cfg_edge -min 0.0 [get_ports irq]
set_output_delay {*}$cfg_edge -max 3.9 [get_ports irq]

# ============================================================================
# Resets
# ============================================================================

# The resets are asynchronous, and in this mode each reaches only the first
# stage of a level synchroniser in the other clock. Bound that to one clk_core
# period so that the reset latencies counted in clock edges hold.
set reset_ports [get_ports {rst_core_n rst_cfg_n}]
set_max_delay 7.843 -ignore_clock_latency -from $reset_ports
# Asynchronous input: no hold relation to either clock.
set_false_path -hold -from $reset_ports
