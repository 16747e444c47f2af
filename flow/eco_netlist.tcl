# ----------------------------------------------------------------------------
# eco_netlist.tcl  Frozen synthesis netlist with an ECO's edits
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

foreach lef $lef_files {
    read_lef $lef
}
read_verilog $::env(ECO_BASE_NETLIST)
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]

set edits {}
set source [open $::env(ECO_CHANGES)]
while {[gets $source line] >= 0} {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend edits [split $line "\t"]
    }
}
close $source
puts "[llength $edits] edits from $::env(ECO_CHANGES)"

# The synthesis netlist has no scan, so new flops keep their plain masters
set eco_scan_twins {}
source [file join [file dirname [info script]] eco_edits.tcl]

write_verilog $::env(ECO_NETLIST_FILE)
