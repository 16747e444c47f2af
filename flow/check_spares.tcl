# ----------------------------------------------------------------------------
# check_spares.tcl  Spare cell kinds, reach, ties, clocks and scan
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "fault: $message"
}

if {![llength $spare_cells]} {
    puts "SPARE CHECK FAILED: the settings ask for no spare cells"
    exit 1
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Tracing
# ============================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The input port that a pin's net comes from, through buffers, inverters and
# clock gates, and the number of inversions on the way
proc source_port {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 200} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[set iterm [$inst findITerm CLK]] ne "NULL" && [string match sg13g2_*lgcp* $master]} continue
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            if {[string match sg13g2_inv* $master]} { incr inversions }
            set iterm [$inst findITerm A]
            continue
        }
        return ""
    }
    return ""
}

# The tie level that drives a pin, or nothing
proc tie_level {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    switch [[[$driver getInst] getMaster] getName] {
        sg13g2_tielo { return low }
        sg13g2_tiehi { return high }
    }
    return ""
}

# A scan input is driven by a chain when, through buffers and inverter
# pairs that repair left on the net, it comes from a scan port or from a scan
# flop's output
proc chain_driven {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 200} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} { return [expr {$inversions % 2 == 0}] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {[$inst findITerm SCE] ne "NULL"} { return [expr {$inversions % 2 == 0}] }
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} { return 0 }
        if {[string match sg13g2_inv* $master]} { incr inversions }
        set iterm [$inst findITerm A]
    }
    return 0
}

# ============================================================================
# Spares by kind
# ============================================================================

set flop_clocks [dict keys $spare_flop_clocks]
set stated {}
foreach {master_name count} $spare_cells {
    if {[string match sg13g2_sdf* $master_name]} continue
    dict set stated $master_name $count
}
dict for {clock count} $spare_flop_clocks {
    dict set stated $clock $count
}

set sites {}
set counts {}
set per_cluster {}
set area 0.0
set tie_faults 0
set scan_faults 0
set clock_faults 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} continue
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

    if {[string match sg13g2_tie* $master_name]} {
        set net [[$inst findITerm [expr {$master_name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] - 1 > $spare_tie_loads} {
            fail "[$inst getName] drives [expr {[llength [$net getITerms]] - 1}] loads"
            incr tie_faults
        }
        dict incr counts $master_name
        continue
    }

    if {[$inst findITerm SCE] ne "NULL"} {
        set root [source_port [$inst findITerm CLK]]
        set kind [lindex $root 0]
        if {$kind ni $flop_clocks || [lindex $root 1] % 2} {
            fail "[$inst getName] clock reaches no clock port ($root)"
            incr clock_faults
            set kind "no clock"
        } elseif {![string match "spare_${cluster}_${kind}_*" [$inst getName]]} {
            fail "[$inst getName] clocked from $kind"
            incr clock_faults
        }
        set enable [source_port [$inst findITerm SCE]]
        if {[lindex $enable 0] ne "scan_en" || [lindex $enable 1] % 2} {
            fail "[$inst getName] scan enable not on scan_en"
            incr scan_faults
        }
        if {![chain_driven [$inst findITerm SCD]]} {
            fail "[$inst getName] scan input not on a chain"
            incr scan_faults
        }
        if {[tie_level [$inst findITerm D]] ne "low"} {
            fail "[$inst getName] D not tied low"
            incr tie_faults
        }
        if {[tie_level [$inst findITerm RESET_B]] ne "high"} {
            fail "[$inst getName] RESET_B not tied high"
            incr tie_faults
        }
    } else {
        set kind $master_name
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal] && [tie_level $iterm] ne "low"} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] not tied low"
                incr tie_faults
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] drives a load"
                incr tie_faults
            }
        }
    }
    dict incr counts $kind
    dict incr per_cluster "$cluster $kind"
    dict lappend sites $kind $centre
}

set clusters [lsort -unique -integer [lmap key [dict keys $per_cluster] { lindex $key 0 }]]
foreach cluster $clusters {
    dict for {kind count} $stated {
        set found [expr {[dict exists $per_cluster "$cluster $kind"] ? [dict get $per_cluster "$cluster $kind"] : 0}]
        if {$found < $count} {
            fail "cluster $cluster has $found of $count $kind"
        }
    }
}
if {[llength $clusters] < $spare_cluster_count} {
    fail "[llength $clusters] clusters, $spare_cluster_count stated"
}
dict for {kind count} $stated {
    if {![dict exists $sites $kind]} {
        fail "no spare $kind"
        dict set sites $kind {}
    } elseif {[dict get $counts $kind] < $count * $spare_cluster_count} {
        fail "[dict get $counts $kind] spare $kind, [expr {$count * $spare_cluster_count}] stated"
    }
}

# ============================================================================
# Reach
# ============================================================================

# Every 5 um of every row, except under an SRAM and its halo or a hard
# blockage, where no cell can stand: the nearest spare of each kind, and the
# number of each kind that the change needs within the reach. Distances run
# along x and y, as a route does.
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0.0} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc kept_out {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

set samples {}
set step [expr {5 * $dbu}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set xs {}
    for {set x [$box xMin]} {$x < [$box xMax] + $step} {incr x $step} {
        set x [expr {min($x, [$box xMax])}]
        if {![kept_out $x $y]} { lappend xs $x }
    }
    if {[llength $xs]} { lappend samples [list $y $xs] }
}

proc row_sweep {y xs sorted reach} {
    set nearest {}
    set best inf
    set index 0
    foreach x $xs {
        while {$index < [llength $sorted] && [lindex $sorted $index 0] <= $x} {
            lassign [lindex $sorted $index] cx cy
            set best [expr {min($best, abs($cy - $y) - $cx)}]
            incr index
        }
        lappend nearest [expr {$x + $best}]
    }
    set best inf
    set index [expr {[llength $sorted] - 1}]
    set position [llength $xs]
    set worst {0 0}
    foreach x [lreverse $xs] {
        incr position -1
        while {$index >= 0 && [lindex $sorted $index 0] >= $x} {
            lassign [lindex $sorted $index] cx cy
            set best [expr {min($best, abs($cy - $y) + $cx)}]
            incr index -1
        }
        set distance [expr {min([lindex $nearest $position], $best - $x)}]
        if {$distance > [lindex $worst 0]} { set worst [list $distance $x] }
    }

    set starts {}
    set ends {}
    foreach site $sorted {
        lassign $site cx cy
        set slack [expr {$reach - abs($cy - $y)}]
        if {$slack < 0} continue
        lappend starts [expr {$cx - $slack}]
        lappend ends [expr {$cx + $slack}]
    }
    set starts [lsort -integer $starts]
    set ends [lsort -integer $ends]
    set least [list inf 0]
    set opened 0
    set closed 0
    foreach x $xs {
        while {$opened < [llength $starts] && [lindex $starts $opened] <= $x} { incr opened }
        while {$closed < [llength $ends] && [lindex $ends $closed] < $x} { incr closed }
        if {$opened - $closed < [lindex $least 0]} { set least [list [expr {$opened - $closed}] $x] }
    }
    list {*}$worst {*}$least
}

proc um {value} {
    format %.1f [expr {$value / double($::dbu)}]
}

set reach [expr {round($spare_reach * $dbu)}]
set rows {}
dict for {kind count} $stated {
    set sorted [lsort -integer -index 0 [dict get $sites $kind]]
    set gap {0 "" ""}
    set least {inf "" ""}
    foreach sample $samples {
        lassign $sample y xs
        lassign [row_sweep $y $xs $sorted $reach] distance far_x within sparse_x
        if {$distance > [lindex $gap 0]} { set gap [list $distance $far_x $y] }
        if {$within < [lindex $least 0]} { set least [list $within $sparse_x $y] }
    }
    set needed [expr {[dict exists $spare_change $kind] ? $spare_change_copies * [dict get $spare_change $kind] : 0}]
    set result pass
    if {![llength [dict get $sites $kind]]} {
        set result missing
    } elseif {[lindex $gap 0] > $reach} {
        set result "gap at [um [lindex $gap 1]] [um [lindex $gap 2]]"
        fail "$kind [um [lindex $gap 0]] um from ([um [lindex $gap 1]], [um [lindex $gap 2]]), beyond the reach"
    } elseif {[lindex $least 0] < $needed} {
        set result "short at [um [lindex $least 1]] [um [lindex $least 2]]"
        fail "$kind [lindex $least 0] within the reach of ([um [lindex $least 1]], [um [lindex $least 2]]), $needed needed"
    }
    set total [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    lappend rows [format "%-16s  %6d  %7d  %9s  %6s  %6s  %s" $kind $total $count \
        [um [lindex $gap 0]] [lindex $least 0] $needed $result]
}

# ============================================================================
# Report
# ============================================================================

set sample_count 0
foreach sample $samples { incr sample_count [llength [lindex $sample 1]] }

set report [open $::env(SPARE_REPORT) w]
puts $report "Spare cells of $::env(CHECK_DB)"
puts $report [format "Reach %.1f um along x and y from every 5 um of every row (%d points), the change %d times within it" \
    $spare_reach $sample_count $spare_change_copies]
set cell_count 0
dict for {kind count} $counts { incr cell_count $count }
puts $report [format "%d clusters (%d stated), %d cells, %.1f um2" [llength $clusters] $spare_cluster_count $cell_count $area]
puts $report ""
puts $report "Kind               Total  Cluster  Farthest   Least  Needed  Result"
puts $report "                                     (um)  within"
puts $report "----------------  ------  -------  ---------  ------  ------  ------"
foreach row $rows {
    puts $report $row
}
puts $report ""
foreach {name value} [list "tie cells low"  [expr {[dict exists $counts sg13g2_tielo] ? [dict get $counts sg13g2_tielo] : 0}] \
                           "tie cells high" [expr {[dict exists $counts sg13g2_tiehi] ? [dict get $counts sg13g2_tiehi] : 0}] \
                           "tie faults"     $tie_faults \
                           "clock faults"   $clock_faults \
                           "scan faults"    $scan_faults] {
    puts $report [format "%-16s  %d" $name $value]
}
puts $report ""
foreach failure $failures {
    puts $report "fault: $failure"
}
if {[llength $failures]} {
    set verdict "SPARE CHECK FAILED: [llength $failures] faults, the first: [lindex $failures 0]"
} else {
    set verdict "SPARE CHECK PASSED"
}
puts $report $verdict
close $report

puts $verdict
if {[llength $failures]} {
    exit 1
}
