# ----------------------------------------------------------------------------
# eco_edits.tcl  Edits of a functional ECO applied with odb
# ----------------------------------------------------------------------------

# The caller sets edits, db, block and eco_scan_twins; the new and replaced
# cells stay in created and replaced, and the changed nets in touched.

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
            if {[dict exists $eco_scan_twins $master_name]} {
                set master_name [dict get $eco_scan_twins $master_name]
            }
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
