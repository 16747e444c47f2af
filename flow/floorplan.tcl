# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, rows, tracks, macros and keep-outs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stages.tcl]

foreach lef $lef_files {
    read_lef $lef
}
read_timing_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# Cell and macro area of this netlist, for the starting utilisation
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The frozen outline must hold whole rows and whole sites inside the inset
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} { set site_object $found }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set core_width  [expr {$die_width - 2.0 * $core_inset}]
set core_height [expr {$die_height - 2.0 * $core_inset}]
foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "frozen outline: core size $size um is not a whole number of $step um steps"
    }
}

# Rows start on the site grid counted from the origin, so the die's corner
# moves off the origin to keep the inset exact
set core_x [expr {ceil($core_inset / $site_width) * $site_width}]
set core_y [expr {ceil($core_inset / $row_height) * $row_height}]
set die_x  [expr {$core_x - $core_inset}]
set die_y  [expr {$core_y - $core_inset}]

initialize_floorplan -site $site \
    -die_area  [list $die_x $die_y [expr {$die_x + $die_width}] [expr {$die_y + $die_height}]] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ============================================================================
# Tracks
# ============================================================================

# The cells' pins lie on a 0.48 x 0.42 grid from the row origin, and track
# offsets count from the die's corner
set die [$block getDieArea]
set row_origin [[lindex [$block getRows] 0] getOrigin]
set x_pitch [expr {round($track_x_pitch * $dbu)}]
set y_pitch [expr {round($track_y_pitch * $dbu)}]
set x_offset [expr {(([lindex $row_origin 0] - [$die xMin]) % $x_pitch) / double($dbu)}]
set y_offset [expr {(([lindex $row_origin 1] - [$die yMin]) % $y_pitch) / double($dbu)}]
foreach layer $track_layers {
    make_tracks $layer -x_pitch $track_x_pitch -y_pitch $track_y_pitch -x_offset $x_offset -y_offset $y_offset
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# ============================================================================
# Macros
# ============================================================================

# Instances in element and bank order, by the numbers in their names
proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [regexp -all -inline {\d+} [$inst getName]] [$inst getName] $inst]
        }
    }
    set order [lsort -command {apply {{a b} {
        foreach x [lindex $a 0] y [lindex $b 0] {
            if {$x eq ""} { return -1 }
            if {$y eq ""} { return 1 }
            if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
        }
        string compare [lindex $a 1] [lindex $b 1]
    }}} $found]
    lmap entry $order { lindex $entry 2 }
}

proc snap {value origin pitch} {
    expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

set snapshots [macros_of $block $snapshot_macro]
set surfaces  [macros_of $block $surface_macro]
if {[llength $snapshots] != 8 || [llength $surfaces] != 2} {
    error "expected 8 snapshot and 2 surface SRAMs, found [llength $snapshots] and [llength $surfaces]"
}

set snapshot_width  [expr {[[[lindex $snapshots 0] getMaster] getWidth] / double($dbu)}]
set snapshot_height [expr {[[[lindex $snapshots 0] getMaster] getHeight] / double($dbu)}]
set surface_width   [expr {[[[lindex $surfaces 0] getMaster] getWidth] / double($dbu)}]
set surface_height  [expr {[[[lindex $surfaces 0] getMaster] getHeight] / double($dbu)}]

# Snapshot rows: elements 0 to 3 on the core's south edge facing up, 4 to 7
# above the channel facing down, with equal gaps between the columns
set column_gap [expr {($core_width - 4.0 * $snapshot_width) / 5.0}]
set lower_row  $core_bottom
set upper_row  [expr {$core_bottom + $snapshot_height + $snapshot_channel}]
set columns {}
for {set column 0} {$column < 4} {incr column} {
    lappend columns [snap [expr {$core_left + $column_gap + $column * ($snapshot_width + $column_gap)}] $core_left $site_width]
}
foreach inst $snapshots element {0 1 2 3 4 5 6 7} {
    set x [lindex $columns [expr {$element % 4}]]
    if {$element < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $lower_row] -orientation MX -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $upper_row] -orientation R0 -exact
    }
}

# Surface banks at the north edge centre, facing down
set surface_row [expr {$core_top - $surface_height}]
set centre [expr {($core_left + $core_right) / 2.0}]
set bank_x [list \
    [snap [expr {$centre - $surface_gap / 2.0 - $surface_width}] $core_left $site_width] \
    [snap [expr {$centre + $surface_gap / 2.0}] $core_left $site_width]]
foreach inst $surfaces x $bank_x {
    place_macro -macro_name [$inst getName] -location [list $x $surface_row] -orientation R0 -exact
}

foreach inst [concat $snapshots $surfaces] {
    $inst setPlacementStatus FIRM
}

# The slot between the two banks is closed to cells. Cells placed there had
# every route to them squeezed between two macros that block Metal1 to
# Metal4, which made the worst crowding of global routing (156%).
create_blockage -region [list [expr {[lindex $bank_x 0] + $surface_width}] $surface_row [lindex $bank_x 1] $core_top]

# ============================================================================
# Keep-outs
# ============================================================================

# IHP cells carry their own well ties, so the tap step only clears the rows
# under and around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set band_top [expr {$upper_row + $snapshot_height}]
set gap_edges [list $core_left]
foreach x $columns {
    lappend gap_edges $x [expr {$x + $snapshot_width}]
}
lappend gap_edges $core_right
foreach {left right} $gap_edges {
    create_blockage -region [list [expr {$left + $macro_halo}] $core_bottom [expr {$right - $macro_halo}] $band_top] \
        -max_density $gap_density
}

# ============================================================================
# Record
# ============================================================================

set used [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set record [open $report_dir/floorplan.rpt w]
foreach {name value} [list \
    "cell area (um2)"           [format %.1f $cell_area] \
    "macro area (um2)"          [format %.1f $macro_area] \
    "die (um)"                  [format "%.2f x %.2f" $die_width $die_height] \
    "die aspect"                [format %.4f [expr {$die_width / $die_height}]] \
    "core (um)"                 [format "%.2f x %.2f" $core_width $core_height] \
    "die origin (um)"           [format "%.3f %.3f" $die_x $die_y] \
    "core origin (um)"          [format "%.3f %.3f" $core_left $core_bottom] \
    "inset (um)"                [format "%.3f %.3f %.3f %.3f" [expr {$core_left - $die_x}] [expr {$core_bottom - $die_y}] \
                                     [expr {$die_x + $die_width - $core_right}] [expr {$die_y + $die_height - $core_top}]] \
    "starting utilisation (%)"  [format %.2f $used] \
    "column gap (um)"           [format %.2f $column_gap] \
    "snapshot rows at y (um)"   [format "%.2f %.2f" $lower_row $upper_row] \
    "track offsets (um)"        [format "%.3f %.3f" $x_offset $y_offset]] {
    puts $record [format "%-28s %s" $name $value]
    puts [format "%-28s %s" $name $value]
}
close $record

save_stage floorplan
