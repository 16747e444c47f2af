# ----------------------------------------------------------------------------
# functional_eco.tcl  Netlist changes applied to a routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stages.tcl]

set ::clock_tree_built 1
read_db $::env(ECO_START)
read_timing_views
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Changes
# ============================================================================

set edits {}
set source [open $::env(ECO_CHANGES)]
while {[gets $source line] >= 0} {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend edits [split $line "\t"]
    }
}
close $source
puts "[llength $edits] edits from $::env(ECO_CHANGES)"

set record [open $report_dir/eco_nets.txt w]

# With nothing to change the start database is written as it is, so that the
# layout keeps every shape
if {[llength $edits] == 0} {
    close $record
    save_stage detail_route
    exit
}

# ============================================================================
# Edits
# ============================================================================

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
remove_fillers

# New flops are made as their scan twins, since the layout is scanned
set eco_scan_twins $scan_twins
source [file join [file dirname [info script]] eco_edits.tcl]

# ============================================================================
# Placement
# ============================================================================

# A new cell starts at the middle of the cells it joins. Cells whose
# neighbours are all new wait for those to be placed first.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set waiting $created
while {[llength $waiting] > 0} {
    set still {}
    foreach inst $waiting {
        set xs {}
        set ys {}
        foreach name [dict get $near [$inst getName]] {
            set other [$block findInst $name]
            if {$other eq "NULL" || $other eq $inst} continue
            if {[$other getPlacementStatus] eq "NONE" || [$other getPlacementStatus] eq "UNPLACED"} continue
            lassign [centre $other] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] == 0} {
            lappend still $inst
            continue
        }
        set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]) - [[$inst getMaster] getWidth] / 2)}]
        set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]) - [[$inst getMaster] getHeight] / 2)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    if {[llength $still] == [llength $waiting]} {
        error "no place for [llength $still] new cells: [lmap inst $still {$inst getName}]"
    }
    set waiting $still
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Then each new cell moves to the middle of the pins on its nets, with the
# other new cells where they stand, until the places settle. Nets of many
# pins, such as decoded selects, would pull a cell to the middle of the
# register file, so they are left out.
set spread_limit 16
for {set pass 0} {$pass < 40} {incr pass} {
    set places {}
    foreach inst $created {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            set pins [$net getITerms]
            if {[llength $pins] > $spread_limit} continue
            foreach other $pins {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                lassign [centre $other_inst] x y
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        # A register also keeps to the leaf of its clock tree, so that its
        # clock wire stays short
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            set driver [net_driver [$clock_pin getNet]]
            if {$driver ne ""} {
                lassign [centre [$driver getInst]] x y
                lappend xs {*}[lrepeat 4 $x]
                lappend ys {*}[lrepeat 4 $y]
            }
        }
        if {[llength $xs] == 0} {
            lappend places [$inst getLocation]
            continue
        }
        set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]) - [[$inst getMaster] getWidth] / 2)}]
        set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]) - [[$inst getMaster] getHeight] / 2)}]
        lappend places [list $x $y]
    }
    foreach inst $created place $places {
        $inst setLocation {*}$place
    }
}

# A new cell inside an exclusive fence joins the fence's group
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    set group [lindex [$region getGroups] 0]
    foreach inst $created {
        lassign [centre $inst] x y
        foreach boundary [$region getBoundaries] {
            if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
                $group addInst $inst
                break
            }
        }
    }
}

# Every other cell is locked, so legalisation moves only the new and
# replaced ones, and gets its status back afterwards
set movable [concat $created $replaced]
array set is_movable {}
foreach inst $movable {
    set is_movable($inst) 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_movable($inst)]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Repair of the new logic
# ============================================================================

# The copied gates have the sizes that synthesis gave them for a compact
# placement, and no repeaters. They are sized and buffered here against the
# placed wires, with every other cell held, and the repair may trade area for
# slack more freely than the flow's default, since it acts on a few hundred
# cells.
set movable_names [lmap inst $movable { $inst getName }]
set created_names [lmap inst $created { $inst getName }]
estimate_parasitics -placement
set held_cells {}
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    if {![info exists is_movable($inst)] && ![[$inst getMaster] isFiller]} {
        lappend held_cells [$inst getName]
    }
}
set_dont_touch [get_cells $held_cells]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_movable($inst)]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_opt_config -area_per_period 30

# The placed estimate reads the long new wires of the register file faster
# than the sign-off extraction at the slow corner's maximum RC: 0.69 ns on
# the slowest path of the FILLED change. Paths into clk_cfg, which clocks
# every register that the register file adds, get that allowance on top of
# the SDC's 0.235 ns of setup uncertainty while the new logic is repaired.
set_clock_uncertainty -setup [expr {0.235 + $::env(ECO_WIRE_ALLOWANCE)}] [get_clocks clk_cfg]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_touch [get_cells $held_cells]
set_clock_uncertainty -setup 0.235 [get_clocks clk_cfg]

set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        if {![info exists is_movable($inst)]} {
            lappend repaired $inst
        }
    }
}
puts "cells added or resized by repair: [llength $repaired]"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set created [lmap name $created_names { expr {[set inst [$block findInst $name]] ne "NULL" ? $inst : [continue]} }]
set movable $repaired
foreach name $movable_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend movable $inst
    }
}

# Repair takes the wires off the nets that it changes
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        touch $net
    }
}

foreach inst $movable {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# ============================================================================
# Clock leaves
# ============================================================================

proc centre_distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc signal_inputs {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# The net above a clock tree's buffers: the port's net or a clock gate's
# output
proc tree_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inputs [signal_inputs [$driver getInst]]
        if {[llength $inputs] != 1 || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    return $net
}

# The clock port behind a pin, through buffers and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set inputs [signal_inputs $inst]
            if {[llength $inputs] != 1} {
                return ""
            }
            set iterm [lindex $inputs 0]
        }
    }
    return ""
}

# The comparison joins a new register to the leaf of the kept register with
# the nearest name. Each one moves to the leaf of the same tree whose buffer
# is nearest to its placed cell and still has room under the fanout limit.
set leaves_by_root [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    set sinks [lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]} }]
    if {[llength $sinks] == 0} continue
    dict lappend leaves_by_root [[tree_root $net] getName] $net
}

set registers [lmap inst $created { expr {[$inst findITerm CLK] ne "NULL" ? $inst : [continue]} }]
set clock_record [open $report_dir/eco_clock.rpt w]
puts $clock_record [format "%-48s %-32s %-32s %6s %10s" register "leaf by name" "leaf chosen" loads "um"]
foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    set named [$clock_pin getNet]
    set root [[tree_root $named] getName]
    if {![dict exists $leaves_by_root $root]} {
        error "[$inst getName]: no clock leaf under $root"
    }
    set best ""
    foreach net [dict get $leaves_by_root $root] {
        set loads [expr {[llength [$net getITerms]] - 1 - ($net eq $named)}]
        if {$loads >= $clock_cluster_size} continue
        set distance [centre_distance $inst [[net_driver $net] getInst]]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "[$inst getName]: every leaf under $root is full"
    }
    if {$best ne $named} {
        touch $named
        $clock_pin disconnect
        $clock_pin connect $best
    }
    touch $best
    puts $clock_record [format "%-48s %-32s %-32s %6d %10.1f" [$inst getName] [$named getName] [$best getName] \
        [expr {[llength [$best getITerms]] - 1}] [expr {$best_distance / 1000.0}]]
}
close $clock_record

# ============================================================================
# Scan chains
# ============================================================================

# Each chain is traced back from its scan output through repeaters and the
# scan data pins, so that a new register can join the cheapest link of a
# chain of its own clock. A chain grows only while it is shorter than the
# longest one, which keeps the shift length.
proc trace_chain {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set flops {}
    while {1} {
        set inputs [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]
        if {[llength $inputs] > 0} {
            return [list [[lindex $inputs 0] getName] [lreverse $flops]]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "$port: chain broken at net [$net getName]"
        }
        set inst [$driver getInst]
        set scan_in [$inst findITerm SCD]
        if {$scan_in ne "NULL"} {
            lappend flops $inst
            set net [$scan_in getNet]
        } else {
            set inputs [signal_inputs $inst]
            if {[llength $inputs] != 1} {
                error "$port: chain passes through [$inst getName]"
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
}

proc chain_wire {head flops} {
    set length 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set length [expr {$length + [centre_distance [lindex $flops [expr {$index - 1}]] [lindex $flops $index]]}]
    }
    return $length
}

set chains [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    lassign [trace_chain [$bterm getName]] head flops
    dict set chains $index [list [clock_port [[lindex $flops 0] findITerm CLK]] $head $flops]
}
set longest 0
dict for {index chain} $chains {
    set longest [expr {max($longest, [llength [lindex $chain 2]])}]
}

set scan_record [open $report_dir/eco_scan.rpt w]
puts $scan_record [format "%-48s %5s %8s %-48s %10s" register chain position "ahead of" "added um"]
foreach inst $registers {
    if {[$inst findITerm SCD] eq "NULL"} {
        error "[$inst getName] has no scan twin"
    }
    set clock [clock_port [$inst findITerm CLK]]
    set best ""
    dict for {index chain} $chains {
        lassign $chain chain_clock head flops
        if {$chain_clock ne $clock || [llength $flops] >= $longest} continue
        for {set position 0} {$position < [llength $flops]} {incr position} {
            set next [lindex $flops $position]
            if {$position == 0} {
                set cost [centre_distance $inst $next]
            } else {
                set previous [lindex $flops [expr {$position - 1}]]
                if {[string match $synchroniser_first_stage [$previous getName]]} continue
                set cost [expr {[centre_distance $previous $inst] + [centre_distance $inst $next] \
                    - [centre_distance $previous $next]}]
            }
            if {$best eq "" || $cost < [lindex $best 2]} {
                set best [list $index $position $cost]
            }
        }
    }
    if {$best eq ""} {
        error "[$inst getName]: no $clock chain shorter than $longest flops"
    }
    lassign $best index position cost
    lassign [dict get $chains $index] chain_clock head flops
    set next [lindex $flops $position]
    set upstream [[$next findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm Q] connect $output
    }
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $output
    [$inst findITerm SCD] connect $upstream
    [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
    foreach net [list $upstream $output [[$next findITerm SCE] getNet]] {
        touch $net
    }
    dict set chains $index [list $chain_clock $head [linsert $flops $position $inst]]
    puts $scan_record [format "%-48s %5d %8d %-48s %10.1f" [$inst getName] $index $position [$next getName] \
        [expr {$cost / 1000.0}]]
}
close $scan_record

# The chain table in the form of the flow's own, for the shift simulation
set chain_table [open $report_dir/scan_chains.rpt w]
puts $chain_table "chain  clock       flops    wire (um)  first ... last"
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] chain_clock head flops
    puts $chain_table [format "%-6d %-10s %6d %12d  %s ... %s" $index $chain_clock [llength $flops] \
        [expr {round([chain_wire $head $flops] / 1000.0)}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $chain_table

# ============================================================================
# Routing
# ============================================================================

set rerouted 0
foreach name [lsort [array names touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    puts $record $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
close $record
puts "nets to reroute: $rerouted"

global_route -end_incremental
detailed_route -output_drc $report_dir/functional_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/functional_antenna.rpt

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage detail_route
