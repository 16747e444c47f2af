# ----------------------------------------------------------------------------
# hooks.tcl  Place-and-route commands beyond OpenROAD's own
# ----------------------------------------------------------------------------

# The flow's scripts keep to OpenROAD's commands. Where the router that
# runs them (laypnr) has an option or command of its own that the flow
# needs, it stands here behind a procedure of the flow's name.

# ============================================================================
# Placement
# ============================================================================

proc place_globally {density seed} {
    global_placement -timing_driven -density $density -random_seed $seed
}

# Setup repair of the failing paths alone; the tool's default resizes every
# cell before detailed routing
proc repair_failing_setup {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}

# Repair also buffers reset nets and SRAM inputs against crosstalk, which no
# limit of the specification asks for; it lengthened the synchronised reset
# to group 3 by 2.5 ns. The setting is kept in the database.
proc leave_crosstalk_alone {} {
    set_signoff_parts -noise_cures 0
}

# ============================================================================
# Clock tree
# ============================================================================

# The flow gives the long upper nets its own rule after the build, so the
# builder's (double spacing at default width) is left off
proc build_clock_trees {cluster_size cluster_diameter max_skew} {
    clock_tree_synthesis \
        -sink_clustering_size         $cluster_size \
        -sink_clustering_max_diameter $cluster_diameter \
        -max_skew                     $max_skew \
        -apply_ndr                    none
}

# ============================================================================
# Trials
# ============================================================================

proc trial_begin {} {
    begin_trial
}

proc trial_keep {} {
    end_trial -keep
}

proc trial_undo {} {
    end_trial -undo
}
