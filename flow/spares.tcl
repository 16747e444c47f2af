# ----------------------------------------------------------------------------
# spares.tcl  Spare cell clusters for metal-only changes
# ----------------------------------------------------------------------------

# Sourced by global_place.tcl once the fences exist. Every cell is FIXED on
# row sites before placement, so the placer works around the clusters.

set db        [ord::get_db]
set tie_low   [$db findMaster sg13g2_tielo]
set tie_high  [$db findMaster sg13g2_tiehi]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ============================================================================
# One cluster
# ============================================================================

proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc short_name {master} {
    regsub {_([0-9]+)$} [string range [$master getName] 7 end] {_x\1}
}

set flop_master ""
set members {}
set low_loads  0
set high_loads 0
foreach {master_name count} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spare cell $master_name not in the library" }
    if {[$master findMTerm SCE] ne "NULL"} {
        set flop_master $master
        continue
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list gate $master "[short_name $master]_$index" ""]
    }
    incr low_loads [expr {$count * [llength [input_pins $master]]}]
}
set flop_count 0
foreach {clock count} $spare_flop_clocks {
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list flop $flop_master "${clock}_$index" $clock]
    }
    incr flop_count $count
}
if {$flop_count != [dict get $spare_cells [$flop_master getName]]} {
    error "spare_flop_clocks gives $flop_count flops, spare_cells [dict get $spare_cells [$flop_master getName]]"
}
incr low_loads  $flop_count
incr high_loads $flop_count

set low_ties  [expr {($low_loads + $spare_tie_loads - 1) / $spare_tie_loads}]
set high_ties [expr {($high_loads + $spare_tie_loads - 1) / $spare_tie_loads}]
for {set index 0} {$index < $low_ties} {incr index} {
    lappend members [list tie $tie_low "tielo_$index" ""]
}
for {set index 0} {$index < $high_ties} {incr index} {
    lappend members [list tie $tie_high "tiehi_$index" ""]
}

# Widest first into the shortest row, each row a stack of cells from the
# cluster's west edge
set members [lsort -decreasing -integer -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $members]
set row_fill [lrepeat $spare_cluster_rows 0]
set layout {}
foreach member $members {
    set shortest 0
    for {set row 1} {$row < $spare_cluster_rows} {incr row} {
        if {[lindex $row_fill $row] < [lindex $row_fill $shortest]} { set shortest $row }
    }
    lappend layout [list {*}$member $shortest [lindex $row_fill $shortest]]
    lset row_fill $shortest [expr {[lindex $row_fill $shortest] + [[lindex $member 1] getWidth]}]
}
set cluster_width  [tcl::mathfunc::max {*}$row_fill]
set cluster_height [expr {$spare_cluster_rows * $row_height}]

# ============================================================================
# Sites
# ============================================================================

set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_spans]]

set halo_dbu [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                           [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
# The placement check takes a fixed cell under any blockage, the partial
# ones of the column gaps too, for a cell outside the rows
set blockages {}
set hard_blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend blockages $box
    if {[$blockage getMaxDensity] == 0.0} { lappend hard_blockages $box }
}
set fence_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fence_boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The fence a box stands wholly inside, NULL for none, or "" if it crosses
# an edge
proc fence_of {box} {
    global fence_boxes
    lassign $box x0 y0 x1 y1
    foreach fence $fence_boxes {
        lassign $fence region fx0 fy0 fx1 fy1
        if {![overlaps $box [list $fx0 $fy0 $fx1 $fy1]]} continue
        if {$x0 >= $fx0 && $x1 <= $fx1 && $y0 >= $fy0 && $y1 <= $fy1} { return $region }
        return ""
    }
    return NULL
}

# Orientations of the cluster's rows when a run of rows from y covers x0 to
# x1, or nothing
proc rows_free {y x0 x1} {
    global row_spans row_height spare_cluster_rows
    set orients {}
    for {set row 0} {$row < $spare_cluster_rows} {incr row} {
        set row_y [expr {$y + $row * $row_height}]
        if {![dict exists $row_spans $row_y]} { return {} }
        set found ""
        foreach span [dict get $row_spans $row_y] {
            lassign $span left right orient
            if {$x0 >= $left && $x1 <= $right} { set found $orient }
        }
        if {$found eq ""} { return {} }
        lappend orients $found
    }
    return $orients
}

# ============================================================================
# Grid
# ============================================================================

# A spot moves by up to a fifth of the pitch, in whole sites and rows, to
# find rows that take the cluster clear of hard blockages and of fence edges
lassign $spare_pitch pitch_x pitch_y
lassign $spare_offset offset_x offset_y
set pitch_x [expr {round($pitch_x * $dbu)}]
set pitch_y [expr {round($pitch_y * $dbu)}]
set move_x [expr {$pitch_x / 5 / $site_width}]
set move_y [expr {$pitch_y / 5 / $row_height}]
set moves {}
for {set dx -$move_x} {$dx <= $move_x} {incr dx} {
    for {set dy -$move_y} {$dy <= $move_y} {incr dy} {
        lappend moves [list [expr {abs($dx * $site_width) + abs($dy * $row_height)}] $dx $dy]
    }
}
set moves [lsort -integer -index 0 $moves]

set clusters {}
set skipped 0
for {set spot_y [expr {[$core yMin] + round($offset_y * $dbu)}]} {$spot_y < [$core yMax]} {incr spot_y $pitch_y} {
    for {set spot_x [expr {[$core xMin] + round($offset_x * $dbu)}]} {$spot_x < [$core xMax]} {incr spot_x $pitch_x} {
        set covered 0
        foreach keepout $keepouts {
            if {[overlaps [list $spot_x $spot_y [expr {$spot_x + 1}] [expr {$spot_y + 1}]] $keepout]} { set covered 1 }
        }
        if {$covered} continue

        set base_x [expr {[$core xMin] + ($spot_x - $cluster_width / 2 - [$core xMin]) / $site_width * $site_width}]
        set index [lsearch -sorted -integer -bisect $row_ys [expr {$spot_y - $cluster_height / 2}]]
        set base_y [lindex $row_ys [expr {max(0, $index)}]]
        set placed ""
        foreach move $moves {
            lassign $move distance dx dy
            set x0 [expr {$base_x + $dx * $site_width}]
            set y0 [expr {$base_y + $dy * $row_height}]
            set box [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}]]
            set orients [rows_free $y0 $x0 [lindex $box 2]]
            if {![llength $orients]} continue
            set blocked 0
            foreach other [concat $blockages [lmap cluster $clusters { lindex $cluster 0 }]] {
                if {[overlaps $box $other]} { set blocked 1 }
            }
            if {$blocked} continue
            set region [fence_of $box]
            if {$region eq ""} continue
            set placed [list $box $orients $region]
            break
        }
        if {$placed eq ""} {
            incr skipped
            continue
        }
        lappend clusters $placed
    }
}

# ============================================================================
# Cells
# ============================================================================

proc tie_pin {iterm level} {
    upvar tie_nets tie_nets loads loads
    global spare_tie_loads
    set net [lindex [dict get $tie_nets $level] [expr {[dict get $loads $level] / $spare_tie_loads}]]
    dict incr loads $level
    $iterm connect $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set cells {}
set number 0
foreach cluster $clusters {
    lassign $cluster box orients region
    lassign $box x0 y0
    set group NULL
    if {$region ne "NULL"} { set group [lindex [$region getGroups] 0] }

    set prefix spare_$number
    set made {}
    foreach member $layout {
        lassign $member role master suffix clock row offset
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setOrient [lindex $orients $row]
        $inst setLocation [expr {$x0 + $offset}] [expr {$y0 + $row * $row_height}]
        $inst setPlacementStatus FIRM
        if {$group ne "NULL"} { $group addInst $inst }
        dict lappend made $role [list $inst $clock]
    }

    # Tie nets, filled in turn to the load limit
    set tie_nets {low {} high {}}
    foreach entry [dict get $made tie] {
        set inst [lindex $entry 0]
        if {[$inst getMaster] eq $tie_low} {
            set level low
            set pin [$inst findITerm L_LO]
        } else {
            set level high
            set pin [$inst findITerm L_HI]
        }
        set net [odb::dbNet_create $block ${prefix}_${level}_[llength [dict get $tie_nets $level]]]
        $pin connect $net
        dict lappend tie_nets $level $net
    }
    set loads {low 0 high 0}

    foreach entry [dict get $made flop] {
        lassign $entry inst clock
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$inst findITerm SCE] connect $scan_enable
        tie_pin [$inst findITerm D] low
        tie_pin [$inst findITerm RESET_B] high
        lappend cells [list $clock $inst]
    }
    foreach entry [dict get $made gate] {
        set inst [lindex $entry 0]
        foreach pin [input_pins [$inst getMaster]] {
            tie_pin [$inst findITerm $pin] low
        }
        lappend cells [list [[$inst getMaster] getName] $inst]
    }
    foreach entry [dict get $made tie] {
        lappend cells [list [[[lindex $entry 0] getMaster] getName] [lindex $entry 0]]
    }

    # Held from repair, buffer removal and tie repair. The flops stay free,
    # because the tree builder stops at a dont_touch sink (ODB-0370).
    foreach entry [concat [dict get $made gate] [dict get $made tie]] {
        [lindex $entry 0] setDoNotTouch 1
    }
    foreach net [concat {*}[dict values $tie_nets]] {
        $net setDoNotTouch 1
    }
    incr number
}

# ============================================================================
# Record
# ============================================================================

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set counts {}
set area 0.0
set sites {}
foreach cell $cells {
    lassign $cell kind inst
    dict incr counts $kind
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict lappend sites $kind [centre_of $inst]
}

puts [format "spare clusters %d (%d grid spots without rows), %d cells, %.1f um2, cluster %.2f x %.2f um" \
    [llength $clusters] $skipped [llength $cells] $area [expr {$cluster_width / double($dbu)}] [expr {$cluster_height / double($dbu)}]]
dict for {kind count} $counts {
    puts [format "  spare %-18s %5d" $kind $count]
}

# Every 5 um of every row, the nearest cell of each kind and the number of
# each kind that the change needs within the reach. Both come from sweeps
# along the row over the cells sorted by x.
proc row_reach {y xs centres reach} {
    set worst 0
    set worst_x [lindex $xs 0]
    set nearest {}
    set near_left inf
    set index 0
    set sorted [lsort -integer -index 0 $centres]
    foreach x $xs {
        while {$index < [llength $sorted] && [lindex $sorted $index 0] <= $x} {
            lassign [lindex $sorted $index] cx cy
            set near_left [expr {min($near_left, abs($cy - $y) - $cx)}]
            incr index
        }
        lappend nearest [expr {$x + $near_left}]
    }
    set near_right inf
    set index [expr {[llength $sorted] - 1}]
    set position [llength $xs]
    foreach x [lreverse $xs] {
        incr position -1
        while {$index >= 0 && [lindex $sorted $index 0] >= $x} {
            lassign [lindex $sorted $index] cx cy
            set near_right [expr {min($near_right, abs($cy - $y) + $cx)}]
            incr index -1
        }
        set distance [expr {min([lindex $nearest $position], $near_right - $x)}]
        if {$distance > $worst} {
            set worst $distance
            set worst_x $x
        }
    }

    set starts {}
    set ends {}
    foreach centre $sorted {
        lassign $centre cx cy
        set slack [expr {$reach - abs($cy - $y)}]
        if {$slack < 0} continue
        lappend starts [expr {$cx - $slack}]
        lappend ends [expr {$cx + $slack}]
    }
    set starts [lsort -integer $starts]
    set ends [lsort -integer $ends]
    set least inf
    set least_x [lindex $xs 0]
    set opened 0
    set closed 0
    foreach x $xs {
        while {$opened < [llength $starts] && [lindex $starts $opened] <= $x} { incr opened }
        while {$closed < [llength $ends] && [lindex $ends $closed] < $x} { incr closed }
        if {$opened - $closed < $least} {
            set least [expr {$opened - $closed}]
            set least_x $x
        }
    }
    list $worst $worst_x $least $least_x
}

# Points under a hard blockage can hold no cell, so they are left out
proc blocked_at {x y} {
    global hard_blockages
    foreach box $hard_blockages {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

set reach [expr {round($spare_reach * $dbu)}]
set step [expr {5 * $dbu}]
set worst_gap {}
set least_copies inf
dict for {kind centres} $sites {
    if {[string match sg13g2_tie* $kind]} continue
    set gap 0
    set least inf
    dict for {row_y spans} $row_spans {
        set y [expr {$row_y + $row_height / 2}]
        foreach span $spans {
            lassign $span left right
            set xs {}
            for {set x $left} {$x < $right + $step} {incr x $step} {
                set x [expr {min($x, $right)}]
                if {![blocked_at $x $y]} { lappend xs $x }
            }
            if {![llength $xs]} continue
            lassign [row_reach $y $xs $centres $reach] row_gap row_x row_least row_least_x
            if {$row_gap >= $gap} {
                set gap $row_gap
                set gap_at [format "%.1f %.1f" [expr {$row_x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
            if {$row_least < $least} {
                set least $row_least
                set least_at [format "%.1f %.1f" [expr {$row_least_x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
    dict set worst_gap $kind $gap
    dict set worst_at $kind $gap_at
    if {[dict exists $spare_change $kind]} {
        set copies [expr {$least / [dict get $spare_change $kind]}]
        puts [format "  %-18s %d within the reach at worst, at %s" $kind $least $least_at]
        set least_copies [expr {min($least_copies, $copies)}]
    }
}
set farthest [tcl::mathfunc::max {*}[dict values $worst_gap]]
puts [format "spare reach %.1f um: nearest of every kind within %.1f um, the change %s times within the reach" \
    $spare_reach [expr {$farthest / double($dbu)}] $least_copies]
dict for {kind gap} $worst_gap {
    puts [format "  nearest %-18s %7.1f um, worst at %s" $kind [expr {$gap / double($dbu)}] [dict get $worst_at $kind]]
}
if {$farthest > $reach || $least_copies < $spare_change_copies} {
    error "spare cells leave points beyond the reach of $spare_reach um"
}
if {[llength $clusters] < $spare_cluster_count} {
    error "[llength $clusters] spare clusters placed, $spare_cluster_count stated"
}
