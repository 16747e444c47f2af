# ----------------------------------------------------------------------------
# eco_extracted.tcl  Timing ECO round on the sign-off extraction
# ----------------------------------------------------------------------------

# ECO_STAGE names the stage before and this round, ECO_PARASITICS the
# extraction of the stage before
source [file join [file dirname [info script]] eco.tcl]
