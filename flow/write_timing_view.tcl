# ----------------------------------------------------------------------------
# write_timing_view.tcl  Liberty timing view of the macro, one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)

# ============================================================================
# Design at one corner
# ============================================================================

# Only this corner's cell and SRAM views are read. With both corners in one
# session the model takes the worst over them, so the fast view would carry
# the slow clock-to-output and hide hold misses in the chip.
set_thread_count $threads
read_db $::env(LAYOUT_DIR)/final.odb
foreach liberty [corner_liberty_files $corner] {
    read_liberty $liberty
}

# The sign-off run's extraction of this corner, so that the view agrees with
# the sign-off slack
read_spef $::env(VIEW_SPEF)

# The constraints carry no driving cell, because the model would otherwise
# add the clock port's driver to every arc
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -library_name $design -cell_name $design $views_dir/${design}_$corner.lib
