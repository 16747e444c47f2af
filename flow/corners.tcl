# ----------------------------------------------------------------------------
# corners.tcl  Liberty views by corner and the clock tree test
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

# ============================================================================
# Corners
# ============================================================================

# The kit characterises its SRAMs at -55 C, not -40 C, for the fast corner
set cell_corners   {slow slow_1p08V_125C  fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C  fast fast_1p32V_m55C}

proc corner_liberty_files {corner} {
    global platform kit_memories snapshot_macro surface_macro cell_corners memory_corners
    set files [list $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
    foreach macro [list $snapshot_macro $surface_macro] {
        lappend files $kit_memories/lib/${macro}_[dict get $memory_corners $corner].lib
    }
    return $files
}

# ============================================================================
# Parasitics
# ============================================================================

# Extracted parasitics are read from CHECK_PARASITICS, a folder with one SPEF
# a corner named as the cells' Liberty corner (the sign-off run writes one).
# Without it the wires are estimated from placement.
proc load_parasitics {corners} {
    global cell_corners
    if {![info exists ::env(CHECK_PARASITICS)] || $::env(CHECK_PARASITICS) eq ""} {
        estimate_parasitics -placement
        return "parasitics estimated from placement"
    }
    foreach corner $corners {
        set spef $::env(CHECK_PARASITICS)/[dict get $cell_corners $corner].spef
        if {![file exists $spef]} {
            puts "Error: no parasitics $spef"
            exit 1
        }
        if {[llength $corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
    return "parasitics extracted ($::env(CHECK_PARASITICS))"
}

# ============================================================================
# Clock tree test
# ============================================================================

# Before the tree is built, a clock port or a clock gate drives hundreds or
# thousands of clock pins on one net. A built tree leaves a few tens at most
# on a leaf net, so more than this many means that there is no tree.
set tree_leaf_limit 64

# Largest load count of a net that reaches the given clock pins, and its name
proc widest_clock_leaf {clock_pins} {
    set widest [list 0 none]
    set seen {}
    foreach pin $clock_pins {
        set net [get_nets -of_objects $pin]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        if {$loads > [lindex $widest 0]} {
            set widest [list $loads $name]
        }
    }
    return $widest
}
