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

# The grid rows miss the snapshot band, whose channel holds the read
# pipeline at high density. With a row of clusters there, global placement
# spilled read cells over the upper SRAM row, and repair strung the read
# domain's reset along them (recovery 2.4 ns short in runs L10 to L13).
set spare_pitch              {149.6 150.0}
set spare_offset             {0.0 26.2}
set spare_cluster_rows       4
set spare_cluster_count      144
set spare_reach              900.0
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

# ============================================================================
# Repair behind the tree
# ============================================================================

# Repair of the failing paths alone. Sizing every cell together resized
# 6,000 to 31,000 cells and took 5,000 to 11,000 buffers out, and global
# routing then overflowed over the upper lanes band (runs L4 to L10)
set post_cts_full_sizing     0
