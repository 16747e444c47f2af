# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stages.tcl]

open_stage grid

set_dont_use $dont_use
global_placement -timing_driven -density $place_density -random_seed $place_seed

report_design_area

save_stage global_place
