# ----------------------------------------------------------------------------
# repair.tcl  Port buffers and electrical repair after stitching
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stages.tcl]

open_stage scan_stitch

set_dont_use $dont_use

estimate_parasitics -placement

# scan_en is free in the flow's timing, so it gets a port buffer and its own
# tree of buffers to the scan flops here
buffer_ports
repair_design

# Long broadcast nets leave repair_design with buffers over a millimetre
# apart, at a nanosecond a stage; setup repair spaces them for delay.
repair_failing_setup 0.05
repair_design

report_design_area

save_stage repair
