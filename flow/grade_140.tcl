# ----------------------------------------------------------------------------
# grade_140.tcl  Build settings of the 140 MHz speed grade
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# clk_cfg is clk_core divided by two
set core_period              7.142
set cfg_period               14.284

# ============================================================================
# SRAM read
# ============================================================================

# The read takes 6.74 ns of the 7.142 ns period with the late derate, so the
# capture flops take the scan twin of least setup, and each SRAM is clocked
# ahead of its capture flops
set sram_capture_twins       {sg13g2_dfrbpq_1 sg13g2_sdfbbp_1}
set sram_clock_advance       0.35

# ============================================================================
# Pins
# ============================================================================

# The grade replaces release 1.1 on the chip, so every pin stays where
# release 1.1 has it
set pin_table                views/filled/sarabande_df_pins.csv
