# ----------------------------------------------------------------------------
# repair.tcl  Port buffers and electrical repair after stitching
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stages.tcl]

open_stage scan_stitch

set_dont_use $dont_use

# Synthesis ties the reset pins of the flops without a reset to one tie
# cell, which repair then buffered into a tree across the die with 2.6 ns of
# slew at its leaves. Each load gets a tie cell of its own beside it instead.
foreach tie_port $tie_ports {
    repair_tie_fanout -separation $tie_separation $tie_port
}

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
