# ----------------------------------------------------------------------------
# grade_lp.tcl  Build settings of the low-power derivative
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# Release 1.1's clocks, clk_cfg divided by two
set core_period              7.843
set cfg_period               15.686

# ============================================================================
# Pins
# ============================================================================

# The derivative replaces release 1.1 on the chip, so every pin stays where
# release 1.1 has it
set pin_table                views/filled/sarabande_df_pins.csv

# ============================================================================
# Spare cells
# ============================================================================

# Each cluster takes release 1.1's FILLED change once by hand: three clk_cfg
# registers and 13 gates. Three clk_core flops give a change of the same size
# in the other domain, and the kinds that FILLED leaves unused come once.
set spare_cells {
    sg13g2_sdfrbp_1  6
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_and2_1    3
    sg13g2_or2_1     3
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_xor2_1    1
    sg13g2_mux2_1    1
    sg13g2_inv_1     1
    sg13g2_inv_4     1
    sg13g2_buf_1     1
    sg13g2_buf_4     1
}
set spare_flop_clocks        {clk_cfg 3 clk_core 3}

# A grid row runs through the snapshot channel. The columns stand half a
# pitch off the column gaps, whose partial blockages take no fixed cell, so
# that the channel has a cluster on each side of every gap. The lower ends
# of the two outer gaps are the farthest from two clusters and set the reach.
set spare_pitch              {149.6 150.0}
set spare_offset             {0.0 75.0}
set spare_cluster_rows       4
set spare_cluster_count      187
set spare_reach              560.0
set spare_change {
    clk_cfg          3
    sg13g2_inv_1     1
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_and2_1    3
    sg13g2_or2_1     3
    sg13g2_a21oi_1   1
    sg13g2_mux2_1    1
}
