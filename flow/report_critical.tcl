# ----------------------------------------------------------------------------
# report_critical.tcl  Stall and broadcast path slack by corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set corners {slow fast}

# ============================================================================
# Design at both corners
# ============================================================================

set_thread_count $threads
define_corners {*}$corners
read_db $::env(CHECK_DB)
foreach corner $corners {
    foreach liberty [corner_liberty_files $corner] {
        read_liberty -corner $corner $liberty
    }
}
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

lassign [widest_clock_leaf [all_registers -clock_pins]] leaf_loads leaf_net
if {$leaf_loads <= $tree_leaf_limit} {
    set_propagated_clock [all_clocks]
    set clocking propagated
} else {
    set clocking ideal
}
set parasitics [load_parasitics $corners]

# ============================================================================
# Registers by name
# ============================================================================

proc find_cells {pattern args} {
    set cells [get_cells {*}$args $pattern]
    if {[llength $cells] == 0} {
        error "no cell matches $pattern"
    }
    return $cells
}

# Cells of a list whose name starts with the prefix
proc cells_under {cells prefix} {
    set found {}
    foreach cell $cells {
        if {[string first "$prefix." [get_full_name $cell]] == 0} {
            lappend found $cell
        }
    }
    return $found
}

# The chains join some of these registers on their scan data pins, and those
# shift paths are no stall or broadcast paths, so only D and GATE pins end one.
proc functional_inputs {cells} {
    get_pins -of_objects $cells -filter "name == D || name == GATE"
}

# Row labels leave out the engine's own instance name
proc label_name {name} {
    regsub {^u_engine\.} $name {} name
    return $name
}

# Distinct name prefixes in front of a register name pattern
proc prefixes {cells expression} {
    set found {}
    foreach cell $cells {
        if {[regexp $expression [get_full_name $cell] -> prefix] && $prefix ni $found} {
            lappend found $prefix
        }
    }
    return [lsort -dictionary $found]
}

set stall_early   [find_cells {*stall_early*}]
set stall_copies  [find_cells {*.stall$*}]
set clock_gates   [find_cells * -filter "ref_name =~ sg13g2_slgcp*"]
set broadcasts    [concat [find_cells {*.u_group.sum[*}] [find_cells {*.u_group.difference[*}]]
set accumulators  [concat [find_cells {*.u_lane.plus_?[*}] [find_cells {*.u_lane.minus_?[*}]]
set columns       [find_cells {*.column_register[*}]
set group_inputs  [find_cells {*.u_group.stage4_?[*}]

# ============================================================================
# Path sets
# ============================================================================

# Each entry is a label, the start registers and the end pins
set path_sets [list [list "stall_early to stall copies" $stall_early [functional_inputs $stall_copies]]]
foreach copy $stall_copies {
    regsub {\.stall\$.*$} [get_full_name $copy] {} owner
    lappend path_sets [list "[label_name $owner] stall to clock gates" $copy [functional_inputs $clock_gates]]
}
foreach group [prefixes $broadcasts {^(.*)\.(?:sum|difference)\[}] {
    lappend path_sets [list "[label_name $group] S/D to accumulators" \
        [cells_under $broadcasts $group] [functional_inputs [cells_under $accumulators $group]]]
}
foreach group [prefixes $group_inputs {^(.*)\.stage4_.\[}] {
    lappend path_sets [list "columns to [label_name $group] inputs" $columns \
        [functional_inputs [cells_under $group_inputs $group]]]
}

# ============================================================================
# Worst slack
# ============================================================================

# One path to each end, so that the end count shows what each start reaches
proc worst_path {from to corner delay} {
    set ends [find_timing_paths -from $from -to $to -scenes $corner -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1]
    set worst {}
    set reached {}
    foreach end $ends {
        set slack [get_property $end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
        if {$endpoint ni $reached} {
            lappend reached $endpoint
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $endpoint]
        }
    }
    return [list [llength $reached] {*}$worst]
}

foreach path_set $path_sets {
    lassign $path_set label from to
    if {[llength $from] == 0 || [llength $to] == 0} {
        error "$label: [llength $from] starts and [llength $to] ends found"
    }
}

set missing 0
set rows {}
set worst_ends {}
foreach path_set $path_sets {
    lassign $path_set label from to
    set slacks {}
    set reached 0
    foreach corner $corners {
        foreach delay {max min} {
            lassign [worst_path $from $to $corner $delay] count slack endpoint
            if {$count == 0} {
                lappend slacks [format "%8s" none]
                set missing 1
                continue
            }
            lappend slacks [format "%8.3f" $slack]
            if {$corner eq "slow" && $delay eq "max"} {
                set reached $count
                lappend worst_ends [format "%-40s  %s" $label $endpoint]
            }
        }
    }
    lappend rows [format "%-40s  %5d  %5d  %s" $label [llength $from] $reached [join $slacks "  "]]
}

# ============================================================================
# Report
# ============================================================================

set report $::env(CRITICAL_REPORT)
set channel [open $report w]
puts $channel "Stall and broadcast paths of $::env(CHECK_DB)"
puts $channel "Mode [file rootname [file tail $::env(MODE_SDC)]], $clocking clocks, $parasitics"
puts $channel ""
puts $channel "Worst slack (ns) by corner. Starts counts the start registers, ends the D and GATE pins reached."
puts $channel ""
puts $channel [format "%-40s  %5s  %5s  %8s  %8s  %8s  %8s" Path Starts Ends "Slow" "Slow" "Fast" "Fast"]
puts $channel [format "%-40s  %5s  %5s  %8s  %8s  %8s  %8s" "" "" "" setup hold setup hold]
puts $channel [format "%-40s  %5s  %5s  %8s  %8s  %8s  %8s" [string repeat - 40] ----- ----- \
    -------- -------- -------- --------]
foreach row $rows {
    puts $channel $row
}
puts $channel ""
puts $channel "Worst setup end at the slow corner:"
puts $channel ""
foreach line $worst_ends {
    puts $channel $line
}
close $channel

if {$missing} {
    puts "A path set has no timed path at some corner"
    exit 1
}
