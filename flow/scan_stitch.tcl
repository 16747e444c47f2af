# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placed location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stages.tcl]

open_stage global_place

set block [ord::get_db_block]
set scan_masters [lsort -unique [concat [dict values $scan_twins] [dict values $sram_capture_twins]]]

# ============================================================================
# Flops by clock
# ============================================================================

# The port that clocks a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL"} continue
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $inputs] != 1} { return "" }
        set iterm [lindex $inputs 0]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchroniser's first stage travels with the stage it feeds, so that its
# output reaches nothing but that stage and no chain ends on it
set first_of {}
set second_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {![string match $synchroniser_first_stage [$inst getName]]} continue
    # Placement can buffer the net between the stages, so buffers are
    # followed to the second stage
    set outputs [list [[$inst findITerm Q] getNet]]
    while {[llength $outputs]} {
        set output [lindex $outputs 0]
        set outputs [lrange $outputs 1 end]
        foreach load [$output getITerms] {
            set master [[$load getInst] getMaster]
            if {[[$load getMTerm] getName] eq "D" && [$master getName] in $scan_masters} {
                dict set first_of [$load getInst] $inst
                dict set second_of $inst [$load getInst]
            } elseif {[string match sg13g2_buf* [$master getName]] && [$load isInputSignal]} {
                lappend outputs [[[$load getInst] findITerm X] getNet]
            }
        }
    }
    if {![dict exists $second_of $inst]} { error "no second stage found for [$inst getName]" }
}

set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[dict exists $second_of $inst]} continue
    set unit [list $inst]
    if {[dict exists $first_of $inst]} { set unit [list [dict get $first_of $inst] $inst] }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} { error "no clock port found for [$inst getName]" }
    dict lappend domains $root [list {*}[centre $inst] $unit]
}

# ============================================================================
# Chains per clock
# ============================================================================

# Each chain more goes to the clock whose chains are then longest
proc flop_count {units} {
    set count 0
    foreach unit $units { incr count [llength [lindex $unit 2]] }
    return $count
}
set chains_of {}
dict for {root units} $domains { dict set chains_of $root 1 }
for {set added [dict size $domains]} {$added < $scan_chains} {incr added} {
    set longest ""
    dict for {root units} $domains {
        set length [expr {double([flop_count $units]) / [dict get $chains_of $root]}]
        if {$longest eq "" || $length > $worst} { set longest $root; set worst $length }
    }
    dict incr chains_of $longest
}

# ============================================================================
# Order by location
# ============================================================================

# Slices of equal flop count from west to east, each walked south to north in
# bands about as tall as the slice is wide, alternately east and west
set chains {}
foreach root [lsort [dict keys $domains]] {
    set units  [dict get $domains $root]
    set count  [dict get $chains_of $root]
    set total  [flop_count $units]
    set units  [lsort -integer -index 0 $units]
    set taken  0
    for {set slice 0} {$slice < $count} {incr slice} {
        set goal [expr {round(double($total) * ($slice + 1) / $count)}]
        set members {}
        while {$taken < $goal && [llength $units]} {
            set units [lassign $units unit]
            lappend members $unit
            incr taken [llength [lindex $unit 2]]
        }
        set xs [lmap unit $members { lindex $unit 0 }]
        set ys [lmap unit $members { lindex $unit 1 }]
        set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
        set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        set band   [expr {max(4, round([llength $members] * double($width) / $height))}]
        set members [lsort -integer -index 1 $members]
        set order {}
        set westward 0
        for {set first 0} {$first < [llength $members]} {incr first $band} {
            set row [lsort -integer -index 0 [lrange $members $first [expr {$first + $band - 1}]]]
            if {$westward} { set row [lreverse $row] }
            set westward [expr {!$westward}]
            foreach unit $row { lappend order {*}[lindex $unit 2] }
        }
        lappend chains [list $root $order]
    }
}

# ============================================================================
# Stitch
# ============================================================================

proc output_net {block inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $pin connect $net
    }
    return $net
}

set record [open $report_dir/scan_chains.rpt w]
puts $record [format "%-6s %-9s %7s %12s  %s" chain clock flops "wire (um)" "first ... last"]
set dbu [$block getDbUnitsPerMicron]
set index -1
foreach chain $chains {
    lassign $chain root order
    incr index

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set length 0
    set previous ""
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        if {$previous ne ""} {
            lassign [centre $previous] x0 y0
            lassign [centre $inst] x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set net [output_net $block $inst]
        set previous $inst
    }

    # The port keeps the buffer that drove it low, now from the chain's end
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set port_net [$scan_out getNet]
    set driver ""
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
    }
    set inputs {}
    if {$driver ne ""} {
        set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    }
    if {[llength $inputs] == 1 && ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        set input [lindex $inputs 0]
        $input disconnect
        $input connect $net
    } else {
        $scan_out disconnect
        $scan_out connect $net
    }

    puts $record [format "%-6d %-9s %7d %12.0f  %s ... %s" $index $root [llength $order] \
        [expr {$length / double($dbu)}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $record

# Tie cells that drove the scan outputs low now drive nothing
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

save_stage scan_stitch
