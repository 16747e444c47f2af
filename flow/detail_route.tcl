# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing, antenna check and fill
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stages.tcl]

set ::clock_tree_built 1
open_stage global_route

# ============================================================================
# Routing
# ============================================================================

detailed_route -output_drc $report_dir/detail_route_drc.rpt -verbose 1

# ============================================================================
# Antennas
# ============================================================================

check_antennas -report_file $report_dir/antenna.rpt

# ============================================================================
# Fill
# ============================================================================

# Fill cells alone: the kit's decap cells break rule M1.b beside the rails
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage detail_route
