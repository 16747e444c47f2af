# ----------------------------------------------------------------------------
# write_netlist.tcl  Stitched netlist of one layout stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

read_db $::env(LAYOUT_DIR)/$::env(LAYOUT_STAGE).odb
write_verilog $::env(NETLIST_FILE)
