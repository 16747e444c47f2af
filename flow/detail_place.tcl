# ----------------------------------------------------------------------------
# detail_place.tcl  Legal placement and placed timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stages.tcl]

open_stage repair

adopt_into_fences
detailed_placement

# Legalisation moves the buffers of long nets, so repair once more on the
# legal placement and legalise what that adds
estimate_parasitics -placement
repair_design
repair_failing_setup 0.05
adopt_into_fences
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place

# ============================================================================
# Placed timing, flow view
# ============================================================================

# scan_en and test_mode are free here; timing.tcl reports each mode as its
# constraints hold them
estimate_parasitics -placement
set reports $report_dir/placed_timing_flow.rpt
report_design_area                                          >  $reports
report_wns -digits 3                                        >> $reports
report_tns -digits 3                                        >> $reports
report_worst_slack -min -digits 3                           >> $reports
report_checks -path_delay max -group_path_count 3 -digits 3 >> $reports
