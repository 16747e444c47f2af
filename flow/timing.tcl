# ----------------------------------------------------------------------------
# timing.tcl  Placed timing of one mode, slow corner, ideal clocks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

set_thread_count $threads
read_db $::env(LAYOUT_DIR)/detail_place.odb
foreach liberty $liberty_files {
    read_liberty $liberty
}
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set reports $::env(TIMING_REPORT)
report_wns -digits 3                                            >  $reports
report_tns -digits 3                                            >> $reports
report_worst_slack -max -digits 3                               >> $reports
report_worst_slack -min -digits 3                               >> $reports
report_checks -path_delay max -group_path_count 3 -digits 3 -fields {fanout cap slew} >> $reports
report_checks -path_delay min -group_path_count 3 -digits 3     >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
