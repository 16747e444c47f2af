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

save_stage pins
