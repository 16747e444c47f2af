# ----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] corners.tcl]

# A second round can start from the first, on the sign-off extraction
set eco_start detail_route
set eco_stage eco
if {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) ne ""} {
    lassign $::env(ECO_STAGE) eco_start eco_stage
}

set ::clock_tree_built 1
read_db $layout_dir/$eco_start.odb
define_corners slow fast
foreach corner {slow fast} {
    foreach liberty [corner_liberty_files $corner] {
        read_liberty -corner $corner $liberty
    }
}

# The ECO aims at the cells' own slew limits, as sign-off does, not at the
# tighter aim of the flow's repair
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
bound_reset_bypass
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
leave_crosstalk_alone

set block [ord::get_db_block]

# A margin can be raised for one run, to try the stage on a layout that meets
# the flow's own margins
foreach {name variable} {ECO_SETUP_MARGIN eco_setup_margin ECO_HOLD_MARGIN eco_hold_margin} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $variable $::env($name)
    }
}

# ============================================================================
# Parasitics
# ============================================================================

# The sign-off extraction when ECO_PARASITICS names its folder, else the
# router's own extraction of the routed wires, written once a corner
proc eco_parasitics {tag} {
    global cell_corners layout_dir platform eco_stage
    if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
        foreach corner {slow fast} {
            set spef $::env(ECO_PARASITICS)/[dict get $cell_corners $corner].spef
            if {![file exists $spef]} {
                error "no parasitics $spef"
            }
            read_spef -corner $corner $spef
        }
        return "sign-off extraction ($::env(ECO_PARASITICS))"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    set spef $layout_dir/${eco_stage}_$tag.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    return "router's extraction ($spef)"
}

# Worst setup and hold slack at each corner, and the count of slew and
# capacitance violations
proc timing_figures {} {
    set figures {}
    foreach corner {slow fast} {
        set slacks {}
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
            if {$path eq ""} {
                error "no $delay path at the $corner corner"
            }
            lappend slacks [get_property $path slack]
        }
        dict set figures $corner $slacks
    }
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    return $figures
}

# ============================================================================
# Before
# ============================================================================

set source_before [eco_parasitics before]
set before [timing_figures]

# Each cell's master and place, and each signal net's pins, so that the
# changes can be listed and only the nets they touch rerouted
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set nets_before [$net getName] [net_pins $net]
}

# ============================================================================
# Repair
# ============================================================================

remove_fillers
global_route -start_incremental

# Each repair runs only for what misses its margin, so that a layout which
# meets them all stays as it is. Hold repair alone pads near misses too.
set worst_setup [expr {min([lindex [dict get $before slow] 0], [lindex [dict get $before fast] 0])}]
set worst_hold  [expr {min([lindex [dict get $before slow] 1], [lindex [dict get $before fast] 1])}]
set repairs {}
if {[dict get $before slew] > 0 || [dict get $before capacitance] > 0} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    lappend repairs design
}
if {$worst_setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
    lappend repairs setup
}
if {$worst_hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
    lappend repairs hold
}

# Cells that kept their master stay where they are, so that legalisation
# moves only the new and resized ones
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
        continue
    }
    if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Changes
# ============================================================================

set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    if {![dict exists $cells_before $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $cells_before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    } elseif {[list $x $y] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set removed {}
dict for {name entry} $cells_before {
    if {![dict exists $present $name] && ![string match sg13g2_fill* [lindex $entry 0]]} {
        lappend removed $name
    }
}

# A net is rerouted when its pins changed or a cell on it moved or changed
set touched [dict create]
foreach name [concat $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set changes [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]

# Repair also takes the wires off the nets that it changes, so the nets to
# route are those left without wires
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr rerouted
    }
}

# ============================================================================
# Routing
# ============================================================================

global_route -end_incremental
set routed_report $report_dir/${eco_stage}_drc.rpt
set antenna_report $report_dir/${eco_stage}_antenna.rpt
if {$changes > 0 || $rerouted > 0} {
    detailed_route -output_drc $routed_report -verbose 1
    check_antennas -report_file $antenna_report
} else {
    close [open $routed_report w]
    close [open $antenna_report w]
}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage $eco_stage
write_db  $layout_dir/final.odb
write_def $layout_dir/final.def

# ============================================================================
# Record
# ============================================================================

set source_after [expr {$changes > 0 || $rerouted > 0 ? [eco_parasitics after] : $source_before}]
set after [timing_figures]

set record [open $report_dir/$eco_stage.rpt w]
puts $record "Timing ECO on the routed database"
puts $record "parasitics before: $source_before"
puts $record "parasitics after:  $source_after"
puts $record [format "margins: setup %.3f ns, hold %.3f ns, slew %d%%, capacitance %d%%" \
    $eco_setup_margin $eco_hold_margin $eco_slew_margin $eco_cap_margin]
puts $record "repairs run: [expr {[llength $repairs] ? [join $repairs {, }] : {none}}]"
puts $record ""
puts $record [format "%-24s %12s %12s" figure before after]
foreach corner {slow fast} {
    lassign [dict get $before $corner] setup_before hold_before
    lassign [dict get $after $corner] setup_after hold_after
    puts $record [format "%-24s %12.3f %12.3f" "setup slack $corner (ns)" $setup_before $setup_after]
    puts $record [format "%-24s %12.3f %12.3f" "hold slack $corner (ns)" $hold_before $hold_after]
}
foreach figure {slew capacitance} {
    puts $record [format "%-24s %12d %12d" "$figure violations" [dict get $before $figure] [dict get $after $figure]]
}
puts $record ""
foreach {label names} [list added $added resized $resized moved $moved removed $removed] {
    puts $record [format "%-24s %12d" "cells $label" [llength $names]]
}
puts $record [format "%-24s %12d" "nets rerouted" $rerouted]
puts $record ""
foreach {label names} [list added $added resized $resized moved $moved removed $removed] {
    foreach name [lsort $names] {
        puts $record "$label $name"
    }
}
close $record
