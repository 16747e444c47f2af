# ----------------------------------------------------------------------------
# check_clocks.tcl  Clock skew and insertion delay, one corner and mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set corner $::env(CHECK_CORNER)
set mode   [file rootname [file tail $::env(MODE_SDC)]]

set skew_limit    0.6
set latency_limit 3.0
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
    set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
if {[info exists ::env(CLOCK_LATENCY_LIMIT)]} {
    set latency_limit $::env(CLOCK_LATENCY_LIMIT)
}

# ============================================================================
# Design at one corner
# ============================================================================

# Each mode and corner has a session of its own, because pin properties give
# the worst over every scene of a session.
set_thread_count $threads
read_db $::env(CHECK_DB)
foreach liberty [corner_liberty_files $corner] {
    read_liberty $liberty
}
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set parasitics [load_parasitics [list $corner]]

# ============================================================================
# Latency at every register and SRAM clock pin
# ============================================================================

# Both ends of the skew are late arrivals, so that the 5% derates scale the
# skew and do not add their spread to it.
set rows {}
set failed 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set pins [all_registers -rise_clock $clock -clock_pins]
    set least_pin none
    set most_pin  none
    set least     inf
    set most      -inf
    set timed     0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        incr timed
        if {$arrival < $least} {
            set least $arrival
            set least_pin [get_full_name $pin]
        }
        if {$arrival > $most} {
            set most $arrival
            set most_pin [get_full_name $pin]
        }
    }
    lassign [widest_clock_leaf $pins] leaf_loads leaf_net

    set faults {}
    if {$timed < [llength $pins]} {
        lappend faults "[expr {[llength $pins] - $timed}] untimed"
    }
    if {$timed == 0} {
        set least 0.0
        set most  0.0
    }
    if {$leaf_loads > $tree_leaf_limit} {
        lappend faults "no tree"
        puts "$clock_name: no clock tree, net $leaf_net drives $leaf_loads clock pins"
    }
    set skew [expr {$most - $least}]
    if {$skew > $skew_limit} {
        lappend faults skew
    }
    if {$most > $latency_limit} {
        lappend faults insertion
    }
    if {[llength $faults]} {
        set failed 1
        set result [join $faults ", "]
    } else {
        set result pass
    }
    puts "$clock_name: earliest $least_pin, latest $most_pin"
    lappend rows [format "%-6s  %-5s  %-8s  %5d  %8.3f  %8.3f  %9.3f  %5d  %s" \
        $corner $mode $clock_name [llength $pins] $least $most $skew $leaf_loads $result]
}

# ============================================================================
# Table
# ============================================================================

set report $::env(CLOCK_REPORT)
if {![file exists $report]} {
    set channel [open $report w]
    puts $channel [format "Clock tree of %s, %s" $::env(CHECK_DB) $parasitics]
    puts $channel [format "Limits: skew %.3f ns, insertion delay %.3f ns, %d clock pins on a leaf net" \
        $skew_limit $latency_limit $tree_leaf_limit]
    puts $channel ""
    puts $channel "Corner  Mode   Clock      Pins  Min (ns)  Max (ns)  Skew (ns)   Leaf  Result"
    puts $channel "------  -----  --------  -----  --------  --------  ---------  -----  ------"
    close $channel
}
set channel [open $report a]
foreach row $rows {
    puts $row
    puts $channel $row
}
close $channel

if {$failed} {
    puts "CLOCK CHECK FAILED"
    exit 1
}
