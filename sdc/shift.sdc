# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints for sarabande_df
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# Both clocks at the tester's shift rate, rising edges aligned
create_clock -name clk_core -period 40.0 -waveform {0 20.0} [get_ports clk_core]
create_clock -name clk_cfg  -period 40.0 -waveform {0 20.0} [get_ports clk_cfg]

set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Test mode: every clock gate is held open and the raw resets reach the
# registers, so the tester controls both.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan data pin.
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains, on clk_core, whose shift edge clk_cfg shares
set core_edge [at_mean_arrival clk_core]
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay  {*}$core_edge -min 0.0  $scan_inputs
set_input_delay  {*}$core_edge -max 10.0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0  $scan_outputs
set_output_delay {*}$core_edge -max 10.0 $scan_outputs

# The functional ports carry no data while the chains shift: every flop
# takes its scan input and the tester holds these inputs still. Their
# delays stand only so that every port is constrained, and the false paths
# take them out of this mode's timing (the functional mode times them).
set cfg_edge [at_mean_arrival clk_cfg]
set core_inputs  [get_ports {smp_valid smp_data[*] res_ready}]
set core_outputs [get_ports {res_valid res_data[*]}]
set cfg_inputs   [get_ports {s_axi_*} -filter "direction == input"]
set cfg_outputs  [get_ports {s_axi_* irq} -filter "direction == output"]
set_input_delay  {*}$core_edge -min 0.0 $core_inputs
set_input_delay  {*}$core_edge -max 0.0 $core_inputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_output_delay {*}$core_edge -max 0.0 $core_outputs
set_input_delay  {*}$cfg_edge  -min 0.0 $cfg_inputs
set_input_delay  {*}$cfg_edge  -max 0.0 $cfg_inputs
set_output_delay {*}$cfg_edge  -min 0.0 $cfg_outputs
set_output_delay {*}$cfg_edge  -max 0.0 $cfg_outputs
set_false_path -from [concat $core_inputs $cfg_inputs]
set_false_path -to   [concat $core_outputs $cfg_outputs]

# ============================================================================
# Resets
# ============================================================================

# The resets are asynchronous, and in test mode they reach every register
# through the synchronisers' bypass. The tester holds them still around each
# shift edge, so the tree is bounded to half the 40 ns shift period.
set reset_ports [get_ports {rst_core_n rst_cfg_n}]
set_max_delay 20.0 -ignore_clock_latency -from $reset_ports
# Asynchronous input: no hold relation to either clock.
set_false_path -hold -from $reset_ports
