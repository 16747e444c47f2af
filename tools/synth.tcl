# ----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of sarabande_df at the slow corner
# ----------------------------------------------------------------------------

set out      $::env(SYNTH_DIR)
set top      $::env(TOP)
set units    [expr {$::env(SYNTH_UNITS) eq "1"}]
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# The cells' views are the flow platform's, which sign-off reads too, and
# the SRAMs' the kit's. The first Liberty sets the units, so the cells go
# ahead of the macros.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_lef $memories/lef/$macro.lef
    read_liberty $memories/lib/${macro}_slow_1p08V_125C.lib
}

# Scan flops stay out, as the flow swaps each plain flop for its twin.
# Latches, the gate without a test enable and the probe cell stay out too,
# and sg13g2_dfrbp_2 as in the kit's own flow.
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# The kit bars its clock gate by default, and the design's gates are this cell
unset_dont_use sg13g2_slgcp_1

# ============================================================================
# Design
# ============================================================================

read_rtl -top $top -parameter GROUPS=$::env(GROUP_COUNT) {*}$::env(RTL_FILES)
set_reset_inputs {rst_core_n rst_cfg_n}

# The count by unit comes from a second run that keeps every module, since
# the kept borders cost the flat netlist about 1 ns at clk_core
if {$units} {
    set_keep_hierarchy -all -across
}

# Keep every register of the text, so sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells sg13g2_slgcp_1

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ============================================================================
# Build
# ============================================================================

if {$units} {
    synthesize
    report_results    > $out/results.rpt
    report_cell_usage > $out/cells_by_module.rpt
    exit 0
}

synthesize -stages $out/stages

report_results                > $out/results.rpt
report_cell_usage             > $out/cells.rpt
report_estimate               > $out/estimate.rpt
report_checks -path_count 10  > $out/paths.rpt

write_netlist -flat $out/$top.v
write_hints $out/hints
write_reference -findings $out/reference.findings $out/reference.v
