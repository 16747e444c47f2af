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
# SRAM clock advance
# ============================================================================

# A speed grade whose SRAM read leaves too little of the period clocks the
# SRAM ahead of the registers that capture its output, from a point that
# both clock paths share, so that the 5% derates take little of the
# advance. Where a clock gate serves the capture registers alone, the SRAM
# takes a delay cell fed from the gate's clock net, and the gate and its
# leaves make the advance. Otherwise the SRAM takes a delay cell fed from a
# net higher up its own branch of the tree, the capture registers stay on
# their leaves, and the tree levels between make the advance. Each delay
# cell, with a buffer behind it at the SRAM for sharp edges, is the one (and
# the net the one) that brings the advance nearest the setting. Paths into
# the SRAM lose the advance. The SRAM clock pins go earlier and no register
# goes later, so the skew over every clock pin grows only by what the SRAM
# pins lead the earliest register. Connecting the SRAM clock pins straight
# to upper nets left them on long wires, later, not earlier, and clocking
# the capture registers later than their leaves (run G9) ended them 0.2 ns
# after every other register.

proc is_clock_gate {inst} {
    string match sg13g2_slgcp_* [[$inst getMaster] getName]
}

proc is_repeater_cell {inst} {
    regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Register clock pins below a clock net, through repeaters and clock gates
proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater_cell $inst] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
            if {[set below [output_net $inst]] ne "NULL"} {
                lappend sinks {*}[sinks_below $below]
            }
        } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Registers whose data pin a net reaches through repeaters
proc data_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater_cell $inst]} {
            if {[set below [output_net $inst]] ne "NULL"} {
                lappend loads {*}[data_loads $below]
            }
        } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
            lappend loads $inst
        } else {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on an SRAM output is no capture register"
        }
    }
    return $loads
}

# The clock gate that serves these registers and no others, if there is one
proc sole_gate {captures} {
    set names {}
    foreach inst $captures {
        dict set names [$inst getName] 1
    }
    set gates {}
    foreach inst $captures {
        set net [[$inst findITerm CLK] getNet]
        while {[set driver [net_driver $net]] ne "" && [is_repeater_cell $driver]} {
            set net [[$driver findITerm A] getNet]
        }
        if {$driver eq "" || ![is_clock_gate $driver]} {
            return ""
        }
        dict set gates [$driver getName] $driver
    }
    if {[dict size $gates] != 1} {
        return ""
    }
    set gate [lindex [dict values $gates] 0]
    foreach sink [sinks_below [output_net $gate]] {
        if {![dict exists $names [[$sink getInst] getName]]} {
            return ""
        }
    }
    return $gate
}

# Buffers of the tree left without a load, up to the first that still
# drives something
proc remove_unloaded_buffers {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater_cell $driver]} {
            break
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
        incr removed
    }
    return $removed
}

# Timing pin of a database pin; instance names hold brackets
proc timing_pin {iterm} {
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
    get_pins $name/[[$iterm getMTerm] getName]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# A delay cell fed from the given net, and a buffer behind it that drives
# the given pins with sharp edges, both placed at the pins' centre. Gives the
# delay cell and the net that the pins leave.
proc feed_from {cell net iterms name} {
    global sram_capture_buffer_cell
    set block [ord::get_db_block]
    set old [[lindex $iterms 0] getNet]
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set previous $net
    foreach stage [list $cell $sram_capture_buffer_cell] suffix {delay buffer} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $stage] ${name}_$suffix]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_${suffix}_clock]
        $output setSigType CLOCK
        [$inst findITerm A] connect $previous
        [$inst findITerm X] connect $output
        [$inst findITerm VDD] connect [$block findNet VDD]
        [$inst findITerm VSS] connect [$block findNet VSS]
        if {$suffix eq "delay"} {
            set delay $inst
        }
        set previous $output
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $previous
    }
    return [list $delay $old]
}

# The delay cell that leaves the advance nearest the setting, with the
# clock pins behind it at edges sharp enough for sign-off's clock slew
# limit, kept. Without one that is sharp enough, the sharpest.
proc best_feed {net iterms name sram_pin capture_pins} {
    global sram_capture_delay_cells sram_clock_advance sram_clock_slew
    lassign [feed_from [lindex $sram_capture_delay_cells 0] $net $iterms $name] buffer old
    set fed [lmap iterm $iterms { timing_pin $iterm }]
    set best {}
    foreach cell $sram_capture_delay_cells {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set advance [expr {[mean_arrival $capture_pins] - [get_property $sram_pin arrival_max_rise]}]
        set slew 0.0
        foreach pin $fed {
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        set gap [expr {abs($advance - $sram_clock_advance) + ($slew > $sram_clock_slew ? 1000.0 * $slew : 0.0)}]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $cell $gap]
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
    return [list [lindex $best 0] [remove_unloaded_buffers $old]]
}

# The SRAM fed from the net of each level above its own, up to the given
# number of levels, through each delay cell; the net and the cell that leave
# the advance nearest the setting, with the SRAM pin sharp enough, kept.
# Gives the delay cell, the level and the tree buffers removed.
proc best_tap {iterm name sram_pin capture_pins} {
    global sram_capture_delay_cells sram_clock_advance sram_clock_slew sram_clock_tap_levels
    set nets {}
    set net [$iterm getNet]
    for {set level 1} {$level <= $sram_clock_tap_levels} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater_cell $driver]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        lappend nets $net
    }
    if {[llength $nets] == 0} {
        error "[[$iterm getInst] getName]: no tree buffer above its clock pin"
    }
    lassign [feed_from [lindex $sram_capture_delay_cells 0] [lindex $nets 0] [list $iterm] $name] buffer old
    set input [$buffer findITerm A]
    set best {}
    set level 0
    foreach net $nets {
        incr level
        $input disconnect
        $input connect $net
        foreach cell $sram_capture_delay_cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set advance [expr {[mean_arrival $capture_pins] - [get_property $sram_pin arrival_max_rise]}]
            set slew [expr {max([get_property $sram_pin slew_max_rise], [get_property $sram_pin slew_max_fall])}]
            set gap [expr {abs($advance - $sram_clock_advance) + ($slew > $sram_clock_slew ? 1000.0 * $slew : 0.0)}]
            if {$best eq "" || $gap < [lindex $best 2]} {
                set best [list $net $cell $gap $level]
            }
        }
    }
    lassign $best net cell gap level
    $input disconnect
    $input connect $net
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    return [list $cell $level [remove_unloaded_buffers $old]]
}

if {$sram_clock_advance > 0.0} {
    set table {}
    set inserted 0
    set removed 0
    foreach sram [get_cells -filter "ref_name =~ RM_*"] {
        set name [get_full_name $sram]
        set sram_inst [sta::sta_to_db_inst $sram]
        set sram_iterm [$sram_inst findITerm A_CLK]
        set sram_pin [timing_pin $sram_iterm]
        set captures {}
        foreach iterm [$sram_inst getITerms] {
            if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend captures {*}[data_loads [$iterm getNet]]
            }
        }
        if {[llength $captures] == 0} {
            error "no capture register found for $name"
        }
        set capture_pins [lmap inst $captures { timing_pin [$inst findITerm CLK] }]
        set before [expr {[mean_arrival $capture_pins] - [get_property $sram_pin arrival_max_rise]}]
        set label [string map {. _ [ _ ] _} $name]

        set gate [sole_gate $captures]
        if {$gate ne ""} {
            set net [[$gate findITerm CLK] getNet]
            lassign [best_feed $net [list $sram_iterm] ${label}_clock $sram_pin $capture_pins] cells count
            set how "SRAM behind [$gate getName]"
            incr inserted
            incr removed $count
        } else {
            lassign [best_tap $sram_iterm ${label}_clock $sram_pin $capture_pins] cells level count
            set how "SRAM fed $level levels up its branch"
            incr inserted
            incr removed $count
        }
        set after [expr {[mean_arrival $capture_pins] - [get_property $sram_pin arrival_max_rise]}]
        lappend table [list $name $how $before $after [lsort -unique $cells]]
    }
    estimate_parasitics -placement
    set channel [open $report_dir/sram_clocks.rpt w]
    puts $channel [format "SRAM clock advance %.3f ns, %d delay cells, %d tree buffers removed" \
        $sram_clock_advance $inserted $removed]
    puts $channel ""
    puts $channel [format "%-52s %8s %8s  %s" SRAM Before After Feed]
    foreach row $table {
        lassign $row name how before after cells
        puts $channel [format "%-52s %8.3f %8.3f  %s, %s" $name $before $after $how [join $cells " "]]
    }
    close $channel
}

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
