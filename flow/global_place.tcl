# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stages.tcl]

open_stage grid

set_dont_use $dont_use

# ============================================================================
# Regions
# ============================================================================

# The read pipeline keeps the snapshot band (channel and column gaps) to
# itself, and each frequency group stays in the lanes band above its column.
# Without them the placer split group 3's rotator between the channel and the
# lanes band, with wires over the upper SRAM row (4.2 ns short).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set columns {}
set band_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $snapshot_macro} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        lappend columns [list [$box xMin] [$box xMax]]
    }
    set band_top [expr {max($band_top, [$box yMax])}]
}
set columns [lsort -integer -index 0 $columns]

proc members {block prefixes} {
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Flat synthesis names only registers and instantiated cells by their
# module. Each unnamed gate joins the fence of the nearest named cell that it
# feeds, by a search backwards from all fences at once, which stops at named
# cells and at the ports.
proc add_fan_in {fences} {
    upvar $fences members
    set front {}
    foreach name [array names members] {
        foreach inst $members($name) {
            set owner($inst) $name
            lappend front $inst
        }
    }
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set source [$driver getInst]
                    if {[info exists owner($source)] || [string index [$source getName] 0] ne "_"
                        || [string match *tie* [[$source getMaster] getName]]} {
                        continue
                    }
                    set owner($source) $owner($inst)
                    lappend members($owner($inst)) $source
                    lappend next $source
                }
            }
        }
        set front $next
    }
}

proc fence {block name type box insts} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

set fences(read_pipeline) [members $block $read_prefixes]
for {set group 0} {$group < 4} {incr group} {
    set fences(group_$group) [members $block [list "u_engine.g_group\\\[$group\\\]."]]
}
add_fan_in fences

fence $block read_pipeline EXCLUSIVE [list [$core xMin] [$core yMin] [$core xMax] $band_top] $fences(read_pipeline)

# The lanes band takes the share of the rows above the snapshot band that
# gives the groups the same density as the control cells beneath the surface
# SRAMs. The placer keeps cells outside every fence out of all of them.
proc cell_area {insts dbu} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $area
}

set total_area [cell_area [$block getInsts] $dbu]
set group_area 0.0
set largest    0.0
for {set group 0} {$group < 4} {incr group} {
    set area [cell_area $fences(group_$group) $dbu]
    set group_area [expr {$group_area + $area}]
    set largest    [expr {max($largest, $area)}]
}
set other_area [expr {$total_area - $group_area - [cell_area $fences(read_pipeline) $dbu]}]

set surface_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $surface_macro} {
        set box [$inst getBBox]
        set surface_area [expr {$surface_area + double([$box dx] + 2 * $macro_halo * $dbu) * ([$box dy] + $macro_halo * $dbu) / $dbu / $dbu}]
    }
}
set core_width   [expr {double([$core dx]) / $dbu}]
set upper_height [expr {double([$core yMax] - $band_top) / $dbu}]
set upper_free   [expr {$core_width * $upper_height - $surface_area}]
set upper_density [expr {($group_area + $other_area) / $upper_free}]
set lanes_height [expr {4.0 * $largest / $core_width / $upper_density}]
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]
set lanes_top    [expr {$band_top + int(ceil($lanes_height * $dbu / $row_height)) * $row_height}]

for {set group 0} {$group < 4} {incr group} {
    set left  [expr {$group == 0 ? [$core xMin] : ([lindex $columns [expr {$group - 1}] 1] + [lindex $columns $group 0]) / 2}]
    set right [expr {$group == 3 ? [$core xMax] : ([lindex $columns $group 1] + [lindex $columns [expr {$group + 1}] 0]) / 2}]
    fence $block group_$group EXCLUSIVE [list $left $band_top $right $lanes_top] $fences(group_$group)
}

puts [format "read pipeline cells %d, group 0 cells %d, upper density %.3f, lanes band %.1f um (y %.1f to %.1f), largest group %.0f um2" \
    [llength $fences(read_pipeline)] [llength $fences(group_0)] $upper_density $lanes_height [expr {$band_top / double($dbu)}] [expr {$lanes_top / double($dbu)}] $largest]

# ============================================================================
# Spare cells
# ============================================================================

if {[llength $spare_cells]} {
    source [file join [file dirname [info script]] spares.tcl]
}

# ============================================================================
# Global placement
# ============================================================================

# Synthesis ties the reset pins of all flops without a reset, 17,000 of them,
# to one tie cell. Timing-driven placement buffered that net into a tree
# across the die with up to 3 ns of slew at its leaves, so the large tie nets
# are held out of placement. Repair then gives them tie cells of their own
# near their loads.
set held_ties {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > $tie_fanout_held} {
            $net setDoNotTouch 1
            lappend held_ties $net
        }
    }
}

place_globally $place_density $place_seed

foreach net $held_ties {
    $net setDoNotTouch 0
}

report_design_area

save_stage global_place
