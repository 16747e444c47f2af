# ----------------------------------------------------------------------------
# grid.tcl  Power grid of rails, straps and SRAM crossings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stages.tcl]

open_stage pins

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Metal1 rails and TopMetal1 straps up the die, which are the block's supply
# pins. Nothing goes on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $supply_width -pitch $supply_pitch \
    -offset [expr {$supply_pitch / 4.0}]
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]

# ============================================================================
# SRAM grids
# ============================================================================

# The SRAMs' supply pins run upright on Metal4. Metal5 straps across each
# macro pick them up and meet the TopMetal1 straps above.
define_pdn_grid -name memories -macro -cells [list $snapshot_macro $surface_macro] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid memories -layer $strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid memories -layers [list Metal4 $strap_layer]
add_pdn_connect -grid memories -layers [list $strap_layer $supply_layer]

pdngen

# ============================================================================
# Metal5 straps
# ============================================================================

# pdngen drops the via stack of any rail beside or under one of its own
# Metal5 straps, which leaves that rail unconnected. The straps are drawn
# here instead, each over a rail of its own net, where they merge with the
# Metal5 pads of that rail's stacks at every TopMetal1 crossing.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set rails {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
            if {[$box getWireShapeType] ne "FOLLOWPIN"} continue
            dict set rails [expr {([$box yMin] + [$box yMax]) / 2}] $net_name
        }
    }
}

set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set layer  [[$block getTech] findLayer $strap_layer]
set half   [expr {round($strap_width * $dbu / 2)}]
set pitch  [expr {round($strap_pitch * $dbu)}]
set straps 0
foreach net_name {VSS VDD} offset [list $strap_offset [expr {$strap_offset + $strap_pitch / 2.0}]] {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    for {set target [expr {[$core yMin] + round($offset * $dbu)}]} {$target < [$core yMax]} {incr target $pitch} {
        set centre ""
        dict for {y owner} $rails {
            if {$owner eq $net_name && ($centre eq "" || abs($y - $target) < abs($centre - $target))} { set centre $y }
        }
        set spans [list [list [$core xMin] [$core xMax]]]
        foreach keepout $keepouts {
            lassign $keepout left bottom right top
            if {$centre + $half <= $bottom || $centre - $half >= $top} continue
            set cut {}
            foreach span $spans {
                lassign $span start end
                if {$right <= $start || $left >= $end} { lappend cut $span; continue }
                if {$left > $start} { lappend cut [list $start $left] }
                if {$right < $end}  { lappend cut [list $right $end] }
            }
            set spans $cut
        }
        foreach span $spans {
            lassign $span start end
            odb::dbSBox_create $wire $layer $start [expr {$centre - $half}] $end [expr {$centre + $half}] STRIPE
            incr straps
        }
    }
}
puts "Metal5 strap pieces drawn: $straps"

# Where a row stops short of a macro's halo under a TopMetal1 strap, the
# stack from the rail is clipped to a single TopVia1 cut, which breaks the
# rule on cuts under wide metal. The rail reaches the grid through its other
# crossings, so those single cuts are taken out.
set single_cuts 0
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set params [[$box getBlockVia] getViaParams]
            if {[[$params getCutLayer] getName] ne "TopVia1"} continue
            if {[$params getNumCutRows] * [$params getNumCutCols] > 1} continue
            odb::dbSBox_destroy $box
            incr single_cuts
        }
    }
}
puts "single TopVia1 cuts taken out: $single_cuts"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
