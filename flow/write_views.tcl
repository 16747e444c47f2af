# ----------------------------------------------------------------------------
# write_views.tcl  Abstract, netlist and parasitics of the routed macro
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

set_thread_count $threads
read_db $::env(LAYOUT_DIR)/final.odb

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# ============================================================================
# Abstract
# ============================================================================

# Every layer in use is blocked over the whole die, which leaves TopMetal2
# to the chip
set abstract $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract.raw

# The writer gives the die's upper corner as SIZE and no ORIGIN, which is
# wrong for a die that does not start at (0, 0). SIZE is set to the die,
# ORIGIN moves its lower corner to the placement point and FOREIGN keeps
# the GDS under the shapes.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left   [format %.3f [expr {double([$die xMin]) / $microns}]]
set bottom [format %.3f [expr {double([$die yMin]) / $microns}]]
set width  [format %.3f [expr {double([$die dx]) / $microns}]]
set height [format %.3f [expr {double([$die dy]) / $microns}]]

set channel [open $abstract.raw]
set text [read $channel]
close $channel
set header "  FOREIGN $design [expr {$left + 0.0}] [expr {$bottom + 0.0}] ;\n  ORIGIN [expr {0.0 - $left}] [expr {0.0 - $bottom}] ;"
if {![regsub "\n  FOREIGN $design \[^;\n\]*;" $text "\n$header" text]} {
    error "no FOREIGN line in $abstract.raw"
}
if {![regsub "\n  SIZE \[^;\n\]*;" $text "\n  SIZE $width BY $height ;" text]} {
    error "no SIZE line in $abstract.raw"
}
set channel [open $abstract w]
puts -nonewline $channel $text
close $channel
file delete $abstract.raw
puts "abstract: die $left $bottom, size $width by $height"

# ============================================================================
# Netlist
# ============================================================================

write_verilog -remove_cells $fill_cells $views_dir/$design.v
