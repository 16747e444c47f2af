# ----------------------------------------------------------------------------
# post_cts.tcl  Setup and hold repair behind the clock trees
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stages.tcl]

# Hold is repaired at the fast corner too. Repaired at the slow corner
# alone, the sample inputs missed hold there by 43 ps.
read_db $layout_dir/clock_tree.odb
define_corners slow fast
foreach liberty $liberty_files {
    read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
    read_liberty -corner fast $liberty
}
read_constraints
set_routing_layers -signal $signal_layers

set_dont_use $dont_use

# ============================================================================
# Port budgets
# ============================================================================

# The port delays count from the mean clock arrival at the registers, which
# the constraints read off the tree once it is built. They are read again
# with the wires estimated, so that the arrivals hold the wire delays too.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

# Repair buffering against switching neighbours, which no limit asks for,
# took the synchronised reset to group 3 from +1.3 to -1.2 ns of slack over
# this stage, so it is left out.
leave_crosstalk_alone

# The tree builder moved the clock gates to their registers, which left
# long enable and test nets behind them
repair_design -slew_margin $post_cts_slew_margin -cap_margin $post_cts_cap_margin
if {$post_cts_full_sizing} {
    repair_timing -setup -setup_margin $post_cts_setup_margin
} else {
    repair_failing_setup $post_cts_setup_margin
}
repair_timing -hold -hold_margin $post_cts_hold_margin

adopt_into_fences
detailed_placement

# Legalisation moves hold and repair buffers, so repair once more on the
# legal placement and legalise what that adds
estimate_parasitics -placement
repair_design -slew_margin $post_cts_slew_margin -cap_margin $post_cts_cap_margin
repair_failing_setup $post_cts_setup_margin
repair_timing -hold -hold_margin $post_cts_hold_margin
adopt_into_fences
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage post_cts

# ============================================================================
# Timing behind the tree, flow view
# ============================================================================

estimate_parasitics -placement
set reports $report_dir/post_cts_timing_flow.rpt
report_design_area                                          >  $reports
report_clock_latency -digits 3                              >> $reports
report_clock_skew -digits 3                                 >> $reports
report_wns -digits 3                                        >> $reports
report_tns -digits 3                                        >> $reports
report_worst_slack -min -digits 3                           >> $reports
report_tns -min -digits 3                                   >> $reports
report_checks -path_delay max -group_path_count 3 -digits 3 >> $reports
report_checks -path_delay min -group_path_count 3 -digits 3 >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
