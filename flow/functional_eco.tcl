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
    save_stage final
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

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "the layout has no cell $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# A net is named by a pin on it, by its port or, if the ECO made it, by name
proc find_net {kind name {pin ""}} {
    set block [ord::get_db_block]
    switch -- $kind {
        pin  { set net [[find_iterm [find_inst $name] $pin] getNet] }
        port { set net [[$block findBTerm $name] getNet] }
        net  { set net [$block findNet $name] }
        default { error "unknown net reference $kind" }
    }
    if {$net eq "NULL"} {
        error "no net at $kind $name $pin"
    }
    return $net
}

proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        set ::touched([$net getName]) $net
    }
}

array set touched {}
set created {}
set replaced {}
set near [dict create]
set counts [dict create net 0 remove 0 create 0 replace 0 connect 0 port 0]

foreach edit $edits {
    set rest [lassign $edit action]
    dict incr counts $action
    switch -- $action {
        net {
            touch [odb::dbNet_create $block [lindex $rest 0]]
        }
        remove {
            set inst [find_inst [lindex $rest 0]]
            foreach iterm [$inst getITerms] { touch [$iterm getNet] }
            odb::dbInst_destroy $inst
        }
        create {
            set names [lassign $rest name master_name]
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no master $master_name"
            }
            lappend created [odb::dbInst_create $block $master $name]
            dict set near $name $names
        }
        replace {
            # The masters differ in pins, so the cell is made anew in its
            # place with each pin that both have on its net
            lassign $rest name master_name
            set inst [find_inst $name]
            set master [$db findMaster $master_name]
            lassign [$inst getLocation] x y
            set orient [$inst getOrient]
            set group [$inst getGroup]
            set pins {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend pins [[$iterm getMTerm] getName] $net
                    touch $net
                }
            }
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$group ne "NULL"} {
                $group addInst $inst
            }
            foreach {pin net} $pins {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL"} {
                    $iterm connect $net
                }
            }
            lappend replaced $inst
        }
        connect {
            lassign $rest name pin kind net_name net_pin
            set net [find_net $kind $net_name $net_pin]
            set iterm [find_iterm [find_inst $name] $pin]
            touch [$iterm getNet]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            touch $net
        }
        port {
            lassign $rest port kind net_name net_pin
            set net [find_net $kind $net_name $net_pin]
            set bterm [$block findBTerm $port]
            touch [$bterm getNet]
            $bterm disconnect
            $bterm connect $net
            touch $net
        }
        default {
            error "unknown edit $action"
        }
    }
}
puts "applied: $counts"

# Nets that the edits left without a pin go
set emptied 0
foreach name [array names touched] {
    set net $touched($name)
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        unset touched($name)
        incr emptied
    }
}
puts "nets removed without pins: $emptied"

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

foreach inst $movable {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# ============================================================================
# Routing
# ============================================================================

set rerouted 0
foreach name [lsort [array names touched]] {
    set net $touched($name)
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
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_antenna.rpt

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final
