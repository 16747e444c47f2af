# ----------------------------------------------------------------------------
# picture.tcl  Image of a stage's layout from its DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display controls need the GUI, which cannot save an image offscreen here,
# so the grid is taken out of this session's copy to show the cells
if {!$::env(PICTURE_GRID)} {
    foreach net_name {VDD VSS} {
        foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

save_image -width 3000 $::env(PICTURE_FILE)
