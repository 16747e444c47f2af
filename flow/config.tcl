# ----------------------------------------------------------------------------
# config.tcl  Floorplan, grid, scan and placement settings
# ----------------------------------------------------------------------------

# ============================================================================
# Design and kit
# ============================================================================

set design                   sarabande_df
set snapshot_macro           RM_IHPSG13_1P_512x64_c2_bm_bist
set surface_macro            RM_IHPSG13_1P_512x32_c2_bm_bist
set site                     CoreSite

# The cells' views are the flow platform's, which sign-off reads too. The
# SRAMs' are the kit's: the platform's copy of the 512 x 64 Liberty gives
# A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip that the kit mends.
set platform                 $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_memories             $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set lef_files                [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set liberty_files            [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro [list $snapshot_macro $surface_macro] {
    lappend lef_files     $kit_memories/lef/$macro.lef
    lappend liberty_files $kit_memories/lib/${macro}_slow_1p08V_125C.lib
}

set threads                  $::env(THREADS)

# ============================================================================
# Floorplan
# ============================================================================

# Outline frozen with the RTL at 63% starting utilisation and 2.5:1
# (plan, section 5.1). A later netlist is placed in the same outline.
set die_width                3775.60
set die_height               1510.18
set core_inset               35.0
set snapshot_channel         120.0
set surface_gap              60.0
set macro_halo               10.0

# Tracks on the cells' own grid, from the core's corner
set track_layers             {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch            0.48
set track_y_pitch            0.42

# The column gaps carry every vertical route past the SRAM rows
set gap_density              40

# ============================================================================
# Pins
# ============================================================================

set pin_layer_horizontal     Metal3
set pin_layer_vertical       Metal2
set west_pins                {clk_core clk_cfg rst_core_n rst_cfg_n test_mode scan_*}
set south_pins               {smp_*}
set north_west_pins          {s_axi_*}
set north_east_pins          {res_* irq}

# Pin table (port, edge, layer, centre, width) that fixes every pin, or none
# for pins placed by edge. Pin shapes reach this far into the die.
set pin_table                ""
set pin_length               0.72

# ============================================================================
# Power grid
# ============================================================================

set rail_width               0.44

# Metal5 straps, each over the rail of its own net nearest to its place
set strap_layer              Metal5
set strap_width              2.0
set strap_pitch              60.48
set strap_offset             15.12

set supply_layer             TopMetal1
set supply_width             4.0
set supply_pitch             75.6

set macro_strap_width        2.0
set macro_strap_pitch        20.0

# ============================================================================
# Routing
# ============================================================================

set signal_layers            Metal2-Metal5
set top_signal_layer         Metal5

# ============================================================================
# Scan
# ============================================================================

set scan_chains              32
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set synchroniser_first_stage {*first_stage*}

# Twins of the flops that capture an SRAM output, where they differ
set sram_capture_twins       {}

# ============================================================================
# Placement
# ============================================================================

set place_density            0.70

# Liberty allows 2.5 ns of slew, at which a net across a column costs over a
# nanosecond, so repair holds every net to 0.75 ns. The limit is the flow's
# aim, not part of the constraints.
set repair_max_slew          0.75
# Tie nets of more loads than this stay out of placement's buffering
set tie_fanout_held          64
set read_prefixes            {u_engine.u_snapshot_read. u_engine.u_capture. u_engine.u_read_reset.}
set place_seed               1
set dont_use                 {sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Spare cells: the masters and counts of one cluster, the clock ports of its
# flops, and the change (counts by master, flops by clock) that every point
# of a row must find spare_change_copies times within the reach
set spare_cells              {}
set spare_flop_clocks        {}
set spare_pitch              {150.0 150.0}
set spare_offset             {75.0 75.0}
set spare_cluster_rows       4
set spare_cluster_count      0
set spare_tie_loads          8
set spare_reach              0.0
set spare_change             {}
set spare_change_copies      2

# ============================================================================
# Clock tree
# ============================================================================

# Liberty's fanout limit of 8 binds the leaves of the tree too. The skew
# bound is half the 0.6 ns budget, leaving the rest to the routes.
set clock_cluster_size       8
set clock_cluster_diameter   60
set clock_max_skew           0.3
set clock_delay_cells        {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# Root buffer beside each clock pin
set clock_root_cell          sg13g2_buf_16

# SRAM clock pins ahead of their capture registers (0: as the tree builder
# leaves them); an SRAM without a clock gate of its capture registers' own
# is fed from at most this many tree levels above its leaf
set sram_clock_advance       0.0
set sram_clock_tap_levels    4
# Slow-corner slew at the pins behind a delay cell; sign-off holds clock
# pins to 150 ps at the typical corner, about 0.7 of the slow figure
set sram_clock_slew          0.2
set sram_capture_delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
set sram_capture_buffer_cell sg13g2_buf_4

# The nets above the leaves route on Metal3 to Metal5, and those that span
# 200 um or more at twice the width and spacing. The leaf nets keep the
# default rule and reach the pins on Metal2.
set clock_layers             Metal3-Metal5
set clock_rule               clock_double
set clock_rule_layers        Metal3:Metal5
set clock_rule_factor        *2
set clock_rule_min_span      200.0

# ============================================================================
# Repair behind the tree
# ============================================================================

# Hold into the SRAMs' data inputs is repaired with 0.15 ns in hand; 0.1 ns
# left 18 ps short at the fast corner after extraction. Setup is repaired
# with 0.6 ns in hand, because the worst paths after routing are long wires
# whose buffers are set here. A margin of 0.05 ns left the bearing fitter
# 0.085 ns short after extraction (run R4), and 0.3 ns gave +0.318 ns
# (run R6), below the +0.471 ns of run R3.
set post_cts_setup_margin    0.6
set post_cts_hold_margin     0.15

# The first setup repair behind the tree sizes every cell together, and the
# second only the failing paths
set post_cts_full_sizing     1

# Extraction at sign-off gave more slew than the estimate of placed wires,
# so repair behind the tree aims 40% below the flow's slew limit
set post_cts_slew_margin     40
set post_cts_cap_margin      20

# Fast corner views, for hold
set fast_liberty_files       [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro [list $snapshot_macro $surface_macro] {
    lappend fast_liberty_files $kit_memories/lib/${macro}_fast_1p32V_m55C.lib
}

# ============================================================================
# Global routing
# ============================================================================

# Share of each layer's tracks that global routing leaves free
set route_adjustments {
    Metal2  0.65
    Metal3  0.5
    Metal4  0.15
    Metal5  0.15
}

# ============================================================================
# Detailed routing
# ============================================================================

set fill_cells               {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ============================================================================
# ECO on the routed database
# ============================================================================

# The ECO mends what sign-off would fail on the routed wires. Sign-off's
# extraction read hold 0.034 ns and setup 0.07 to 0.1 ns worse than the
# router's own in runs R4 and R6, so the margins cover that gap, and the
# setup margin holds sign-off at the +0.471 ns of run R3.
set eco_setup_margin         0.55
set eco_hold_margin          0.1
set eco_slew_margin          0
set eco_cap_margin           0

# ============================================================================
# Speed grade
# ============================================================================

# A speed grade's own settings follow and take precedence
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
