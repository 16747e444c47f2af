# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock trees of clk_core and clk_cfg
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stages.tcl]

open_stage detail_place

set_dont_use $dont_use
set block [ord::get_db_block]

# ============================================================================
# Fences lifted
# ============================================================================

# The tree builder keeps its cells out of every fence, of any type, and so
# drove the lanes and the read pipeline from the control band, with 1.5 ns of
# skew. The fences are lifted for the build and set again after it.
set fences {}
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    lappend fences [list [$region getName] $boxes [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# ============================================================================
# Trees
# ============================================================================

estimate_parasitics -placement
build_clock_trees $clock_cluster_size $clock_cluster_diameter $clock_max_skew
report_cts -out_file $report_dir/clock_tree_cells.rpt

# ============================================================================
# Fences set again
# ============================================================================

# The fences come back as they were, and adopt_into_fences then takes in
# the tree's cells that stand inside them. Left out, they were moved up to
# 630 um away.
foreach fence $fences {
    lassign $fence name boxes insts
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

# ============================================================================
# Root buffers
# ============================================================================

# The builder places each root 160 um (clk_core) or 310 um (clk_cfg) from
# its pin, so that the port itself drove that wire. A strong buffer beside
# each pin drives it instead.
set dbu [$block getDbUnitsPerMicron]
foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {[$pin xMax] / double($dbu) + 5.0}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set_dont_touch [insert_buffer -buffer_cell $clock_root_cell -net $port -location [list $x $y] -buffer_name ${port}_root]
}

# ============================================================================
# clk_cfg insertion
# ============================================================================

# Mean latency of a clock at the clock pins of its flops, midway between the
# early and the late arrival, without macros and clock gates
proc mean_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match RM_* [get_property [get_property $pin instance] ref_name]]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
    }
    return [expr {$total / $count}]
}

proc latency_gap {} {
    expr {[mean_latency clk_core] - [mean_latency clk_cfg]}
}

# clk_cfg's tree is far smaller than clk_core's and ends about 1 ns
# sooner. Delay cells between its port and its tree bring its mean latency
# to that of clk_core, so that paths between the two clocks keep their full
# period. Each step tries every delay cell and keeps the one that leaves the
# smallest gap short of clk_core, and only at the end one that passes it by
# less than the gap left.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gap [latency_gap]
puts [format "clk_core - clk_cfg mean latency after the build: %.3f ns" $gap]
set delay_index 0
while {1} {
    set best {}
    foreach cell $clock_delay_cells {
        trial_begin
        insert_buffer -buffer_cell $cell -net clk_cfg -buffer_name clk_cfg_delay_$delay_index
        estimate_parasitics -placement
        set new_gap [latency_gap]
        trial_undo
        if {abs($new_gap) >= abs($gap)} {
            continue
        }
        set rank [expr {$new_gap >= 0.0 ? $new_gap : 1000.0 - $new_gap}]
        if {$best eq "" || $rank < [lindex $best 2]} {
            set best [list $cell $new_gap $rank]
        }
    }
    if {$best eq ""} {
        break
    }
    lassign $best cell gap
    set_dont_touch [insert_buffer -buffer_cell $cell -net clk_cfg -buffer_name clk_cfg_delay_$delay_index]
    incr delay_index
}
estimate_parasitics -placement
puts [format "clk_core - clk_cfg mean latency with %d delay cells: %.3f ns" $delay_index $gap]

# ============================================================================
# Upper nets
# ============================================================================

# Clock nets that reach no register or SRAM clock pin and span at least
# the given length, which are the trunk and the long upper levels
proc upper_clock_nets {min_span} {
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
    }
    set upper {}
    set seen {}
    set front {}
    foreach clock [all_clocks] {
        lappend front {*}[get_nets -of_objects [get_property $clock sources]]
    }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set box [[sta::sta_to_db_net $net] getTermBBox]
            set span [expr {double([$box dx] + [$box dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
            if {![dict exists $leaves $name] && $span >= $min_span} {
                lappend upper $name
            }
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                if {[get_property $load is_register_clock]} {
                    continue
                }
                set cell [get_cells -of_objects $load]
                lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
        set front $next
    }
    return $upper
}

create_ndr -name $clock_rule -width [list $clock_rule_layers $clock_rule_factor] \
    -spacing [list $clock_rule_layers $clock_rule_factor]
set upper_nets [upper_clock_nets $clock_rule_min_span]
foreach net $upper_nets {
    assign_ndr -ndr $clock_rule -net $net
}
puts "[llength $upper_nets] upper clock nets on rule $clock_rule"

adopt_into_fences
detailed_placement
check_placement -verbose

save_stage clock_tree

# ============================================================================
# Tree report
# ============================================================================

estimate_parasitics -placement
set reports $report_dir/clock_tree.rpt
report_design_area                                          >  $reports
report_clock_latency -digits 3                              >> $reports
report_clock_skew -digits 3                                 >> $reports
report_clock_skew -hold -digits 3                           >> $reports
report_wns -digits 3                                        >> $reports
report_tns -digits 3                                        >> $reports
report_worst_slack -min -digits 3                           >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
