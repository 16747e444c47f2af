# ----------------------------------------------------------------------------
# pins.tcl  Ports by edge
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stages.tcl]

open_stage scan_swap

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set middle     [expr {($die_left + $die_right) / 2.0}]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# A speed grade keeps the pins of the release that it replaces: each port is
# placed where that release's pin table has it, as a shape of the same size
proc place_pins_from_table {pin_table die_left die_bottom} {
    global pin_length
    set channel [open $pin_table]
    gets $channel header
    if {$header ne "port,direction,edge,layer,x_um,y_um,width_um"} {
        error "$pin_table: unexpected header $header"
    }
    set placed 0
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] port direction edge layer x y width
        if {$edge in {West East}} {
            set size [list $pin_length $width]
        } else {
            set size [list $width $pin_length]
        }
        place_pin -pin_name $port -layer $layer -pin_size $size \
            -location [list [expr {$die_left + $x}] [expr {$die_bottom + $y}]]
        incr placed
    }
    close $channel
    if {$placed != [llength [get_ports *]]} {
        error "$pin_table places $placed of [llength [get_ports *]] ports"
    }
    puts "$placed pins placed from $pin_table"
}

if {$pin_table ne ""} {
    place_pins_from_table $pin_table $die_left $die_bottom
} else {
    # The engine clock enters at the middle of the west edge
    place_pin -pin_name clk_core -layer $pin_layer_horizontal \
        -location [list $die_left [expr {($die_bottom + $die_top) / 2.0}]] -force_to_die_boundary

    set_io_pin_constraint -pin_names [port_names $west_pins]       -region left:*
    set_io_pin_constraint -pin_names [port_names $south_pins]      -region bottom:*
    set_io_pin_constraint -pin_names [port_names $north_west_pins] -region top:$die_left-$middle
    set_io_pin_constraint -pin_names [port_names $north_east_pins] -region top:$middle-$die_right

    # Edge stretches in front of SRAMs that sit on the core's edge stay free, so
    # that the wires of those pins need not run round the macros. The surface
    # banks stand 60 um apart, too narrow a slot for the result pins' wires, so
    # their stretch is closed as one.
    set exclusions {}
    set north {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left  [expr {[$box xMin] / double($dbu) - $macro_halo}]
        set right [expr {[$box xMax] / double($dbu) + $macro_halo}]
        if {[$box yMin] == [[$block getCoreArea] yMin]} {
            lappend exclusions -exclude bottom:$left-$right
        }
        if {[$box yMax] == [[$block getCoreArea] yMax]} {
            lappend north $left $right
        }
    }
    if {[llength $north]} {
        lappend exclusions -exclude top:[tcl::mathfunc::min {*}$north]-[tcl::mathfunc::max {*}$north]
    }

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$exclusions
}

save_stage pins
