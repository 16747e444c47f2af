# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-26s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

# ============================================================================
# Outline
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect / 2.5 - 1.0) <= 0.01}] [format "%.4f (2.5 within 1%%)" $aspect]

set outline [list [um [$die dx]] [um [$die dy]]]
verdict outline [expr {abs([lindex $outline 0] - $die_width) < 0.0005 && abs([lindex $outline 1] - $die_height) < 0.0005}] \
    [format "%.3f x %.3f um (frozen %.2f x %.2f)" {*}$outline $die_width $die_height]

set insets [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                 [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set even 1
foreach inset $insets { if {abs($inset - 35.0) > 0.005} { set even 0 } }
verdict inset $even [format "%.3f %.3f %.3f %.3f um (35 each)" {*}$insets]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilisation [expr {$used >= 62.5 && $used <= 78.0}] [format "%.1f%% placed (62.5 to 78)" $used]

# Starting utilisation of this netlist in the frozen outline, from the
# floorplan's own record
set starting "not recorded"
if {[info exists ::env(FLOORPLAN_REPORT)] && [file exists $::env(FLOORPLAN_REPORT)]} {
    set record [open $::env(FLOORPLAN_REPORT)]
    foreach line [split [read $record] \n] {
        regexp {^starting utilisation \(%\)\s+(\S+)} $line -> starting
    }
    close $record
}
verdict "starting utilisation" [string is double -strict $starting] "$starting% of the core at the floorplan"

# ============================================================================
# Macros
# ============================================================================

proc by_number {insts} {
    set keyed [lmap inst $insts { list [regexp -all -inline {\d+} [$inst getName]] $inst }]
    lmap entry [lsort -command {apply {{a b} {
        foreach x [lindex $a 0] y [lindex $b 0] {
            if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
        }
        return 0
    }}} $keyed] { lindex $entry 1 }
}

set snapshots [by_number [lmap inst $macros { expr {[[$inst getMaster] getName] eq $snapshot_macro ? $inst : [continue]} }]]
set surfaces  [by_number [lmap inst $macros { expr {[[$inst getMaster] getName] eq $surface_macro ? $inst : [continue]} }]]
verdict "macro count" [expr {[llength $snapshots] == 8 && [llength $surfaces] == 2}] \
    "[llength $snapshots] snapshot, [llength $surfaces] surface (8 and 2)"

if {[llength $snapshots] == 8} {
    set height [um [[[lindex $snapshots 0] getMaster] getHeight]]
    set rows_ok 1
    set columns {}
    foreach inst $snapshots element {0 1 2 3 4 5 6 7} {
        set box [$inst getBBox]
        if {$element < 4} {
            set good [expr {[$inst getOrient] eq "MX" && [$box yMin] == [$core yMin]}]
            lappend columns [um [$box xMin]]
        } else {
            set lower [[lindex $snapshots [expr {$element - 4}] ] getBBox]
            set channel [um [expr {[$box yMin] - [$lower yMax]}]]
            set good [expr {[$inst getOrient] eq "R0" && abs($channel - $snapshot_channel) < 0.01
                            && [$box xMin] == [$lower xMin]}]
        }
        if {!$good} { set rows_ok 0; puts "     [$inst getName] [$inst getOrient] at [um [$box xMin]] [um [$box yMin]]" }
    }
    verdict "snapshot rows" $rows_ok "0-3 MX on the south core edge, 4-7 R0 above a $snapshot_channel um channel, columns aligned"

    set width [um [[[lindex $snapshots 0] getMaster] getWidth]]
    set edges [concat [um [$core xMin]] [lmap x $columns { list $x [expr {$x + $width}] }] [um [$core xMax]]]
    set edges [concat {*}$edges]
    set gaps [lmap {left right} $edges { expr {$right - $left} }]
    set spread [expr {[tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps]}]
    verdict "column gaps" [expr {$spread <= 1.0}] [format "%s um (equal within 1)" [lmap gap $gaps { format %.2f $gap }]]
}

if {[llength $surfaces] == 2} {
    set good 1
    set left  [[lindex $surfaces 0] getBBox]
    set right [[lindex $surfaces 1] getBBox]
    foreach inst $surfaces {
        if {[$inst getOrient] ne "R0" || [[$inst getBBox] yMax] != [$core yMax]} { set good 0 }
    }
    set middle [um [expr {([$left xMin] + [$right xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2}]]
    verdict "surface banks" [expr {$good && abs($middle) <= 1.0}] \
        [format "R0 on the north core edge, %.2f um off centre" $middle]
}

# ============================================================================
# Keep-outs
# ============================================================================

set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
            [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
            incr intruders
            break
        }
    }
}
verdict "macro halos" [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

set partial 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $gap_density} { incr partial }
}
verdict "gap blockages" [expr {$partial == 5}] "$partial partial blockages at $gap_density% at most (one a column gap, 5)"

# ============================================================================
# Pins
# ============================================================================

set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "$name (none)"; continue }
    set box [$bterm getBBox]
    set side ""
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {[$box yMin] <= [$die yMin]} { set side south }
    if {[$box yMax] >= [$die yMax]} { set side north }
    set half [expr {([$box xMin] + [$box xMax]) / 2 < $middle_x ? "west" : "east"}]
    set wanted ""
    foreach pattern $west_pins       { if {[string match $pattern $name]} { set wanted west } }
    foreach pattern $south_pins      { if {[string match $pattern $name]} { set wanted south } }
    foreach pattern $north_west_pins { if {[string match $pattern $name]} { set wanted "north west" } }
    foreach pattern $north_east_pins { if {[string match $pattern $name]} { set wanted "north east" } }
    set found [expr {$side eq "north" ? "north $half" : $side}]
    if {$found ne $wanted} { lappend misplaced "$name ($found, wanted $wanted)" }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $track_layers} { lappend misplaced "$name (on $layer)" }
        }
    }
}
verdict "pin sides" [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "every port on its edge, Metal1 to Metal5"}]

set clock_port [$block findBTerm clk_core]
if {[llength [$clock_port getBPins]]} {
    set clock_pin [$clock_port getBBox]
    set offset [um [expr {([$clock_pin yMin] + [$clock_pin yMax] - [$die yMin] - [$die yMax]) / 2}]]
    verdict "engine clock pin" [expr {[$clock_pin xMin] <= [$die xMin] && abs($offset) <= 10.0}] \
        [format "%.2f um from the middle of the west edge" $offset]
} else {
    verdict "engine clock pin" 0 "not placed"
}

# ============================================================================
# Layers
# ============================================================================

set wrong {}
foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    if {$layer ni $track_layers} continue
    set x_steps [lindex [$grid getGridPatternX 0] 2]
    set y_steps [lindex [$grid getGridPatternY 0] 2]
    if {[um $x_steps] != $track_x_pitch || [um $y_steps] != $track_y_pitch} { lappend wrong "$layer tracks [um $x_steps] x [um $y_steps]" }
}
foreach net_name {VDD VSS} {
    set supply_net [$block findNet $net_name]
    if {$supply_net eq "NULL"} {
        lappend wrong "no $net_name grid"
        continue
    }
    foreach wire [$supply_net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { lappend wrong "$net_name on TopMetal2" }
        }
    }
    set pin_layers {}
    set supply [$block findBTerm $net_name]
    if {$supply ne "NULL"} {
        foreach pin [$supply getBPins] {
            foreach shape [$pin getBoxes] { lappend pin_layers [[$shape getTechLayer] getName] }
        }
    }
    if {[lsort -unique $pin_layers] ne $supply_layer} { lappend wrong "$net_name pins on [lsort -unique $pin_layers]" }
}
lassign [split $signal_layers -] lowest highest
if {[lsearch $track_layers $lowest] < 0 || $highest ne "Metal5" || $top_signal_layer ne "Metal5"} {
    lappend wrong "signal layers $signal_layers"
}
verdict layers [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "signals $signal_layers, supply pins on $supply_layer, none on TopMetal2"}]

# ============================================================================
# Scan chains
# ============================================================================

set scan_masters [lsort -unique [concat [dict values $scan_twins] [dict values $sram_capture_twins]]]

# Repair builds trees of buffers and of inverter pairs, and keeps the logic
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

# The scan data pins and scan outputs that a net reaches through repeaters,
# each as {flop INST} or {port NAME}
# The net that drives a pin's net through buffers, which placement may put
# between a synchroniser's two stages
proc buffered_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc scan_loads {net} {
    set found {}
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} { lappend found {*}[scan_loads [$pin getNet]] }
            }
        }
    }
    return $found
}

proc clock_of {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} { return "" }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set chains {}
set broken {}
set stitched 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set loads [scan_loads [$port getNet]]
    set flops {}
    set end ""
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop" && [llength $flops] < 100000} {
        set flop [lindex $loads 0 1]
        lappend flops $flop
        set loads [scan_loads [[$flop findITerm Q] getNet]]
    }
    if {$loads eq [list [list port "scan_out\[$index\]"]]} {
        set end $index
    }
    if {$end eq "" || ![llength $flops]} {
        lappend broken "chain $index stops after [llength $flops] flops"
        continue
    }
    set clocks [lsort -unique [lmap flop $flops { clock_of $flop }]]
    set last [lindex $flops end]
    if {[llength $clocks] != 1} { lappend broken "chain $index on clocks $clocks" }
    if {[string match $synchroniser_first_stage [$last getName]]} { lappend broken "chain $index ends on [$last getName]" }
    foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        if {[string match $synchroniser_first_stage [$flop getName]] && [buffered_source [[$next findITerm D] getNet]] ne [[$flop findITerm Q] getNet]} {
            lappend broken "chain $index: [$flop getName] feeds another chain member than its second stage"
        }
    }
    incr stitched [llength $flops]
    dict lappend chains [lindex $clocks 0] [llength $flops]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr scan_flops }
}
set lengths [concat {*}[dict values $chains]]
set summary [lmap {clock counts} $chains { format "%s %d x %d-%d" $clock [llength $counts] \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] }]
verdict "scan chains" [expr {![llength $broken] && [llength $lengths] == $scan_chains && $stitched == $scan_flops}] \
    [expr {[llength $broken] ? [join [lrange $broken 0 3] "; "] : "[llength $lengths] chains, [join $summary {, }], $stitched of $scan_flops flops"}]
if {[llength $lengths]} {
    set mean [expr {double($scan_flops) / $scan_chains}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set level 1
    dict for {clock counts} $chains {
        if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 2} { set level 0 }
    }
    verdict "chain balance" [expr {$level && $longest <= 1.05 * $mean}] \
        [format "longest %d against a mean of %.0f (5%%), within 2 on each clock" $longest $mean]
}

# scan_en reaches every scan flop through a tree of repeaters of its own
set enables 0
set widest 0
set strays {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set widest [expr {max($widest, [llength $sinks])}]
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] getName] in $scan_masters} {
            incr enables
        } elseif {[is_repeater $inst]} {
            foreach pin [$inst getITerms] { if {[$pin isOutputSignal]} { lappend nets [$pin getNet] } }
        } else {
            lappend strays [$inst getName]
        }
    }
}
verdict "scan enable tree" [expr {$enables == $scan_flops && $widest <= 8 && ![llength $strays]}] \
    "$enables of $scan_flops scan enables, at most $widest loads a net, [llength $strays] other loads"

# ============================================================================
# Density by band
# ============================================================================

proc overlap {a b} {
    set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

set bands {}
set lanes_top [$core yMin]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend bands [$region getName] $rect
        set lanes_top [expr {max($lanes_top, [$box yMax])}]
    }
}
lappend bands control [list [$core xMin] $lanes_top [$core xMax] [$core yMax]]

puts [format "     %-14s %12s %12s %8s" band "cells (um2)" "free (um2)" density]
foreach {name rect} $bands {
    set free [overlap $rect $rect]
    foreach macro $macros {
        set box [$macro getBBox]
        set free [expr {$free - [overlap $rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
    }
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= [lindex $rect 0] && $x < [lindex $rect 2] && $y >= [lindex $rect 1] && $y < [lindex $rect 3]} {
            set area [expr {$area + [overlap $rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
        }
    }
    set scale [expr {double($dbu) * $dbu}]
    puts [format "     %-14s %12.0f %12.0f %8.3f" $name [expr {$area / $scale}] [expr {$free / $scale}] \
        [expr {$free > 0 ? $area / $free : 0.0}]]
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
