# ----------------------------------------------------------------------------
# global_route.tcl  Global routing and timing on its wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stages.tcl]

set ::clock_tree_built 1
open_stage post_cts

# ============================================================================
# Routing
# ============================================================================

# A crowded Metal2 slows the detailed router most, so the lower layers keep
# more of their tracks free
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The placement already leaves the control band around the surface SRAMs
# over capacity (13 % of the die before the tree), so the routes are kept
# with their overflow and the congestion report tells where it lies
global_route \
    -allow_congestion \
    -guide_file               $layout_dir/global_route.guide \
    -congestion_report_file   $report_dir/global_route_congestion.rpt \
    -verbose

save_stage global_route

# ============================================================================
# Timing on the routes, flow view
# ============================================================================

# The port budgets are read again with the routed wires in the clock tree
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing

set reports $report_dir/global_route_timing_flow.rpt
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
