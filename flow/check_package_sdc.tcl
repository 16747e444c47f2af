# ----------------------------------------------------------------------------
# check_package_sdc.tcl  Package constraints against the originals' slack
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set corner  $::env(VIEW_CORNER)
set package $::env(PACKAGE_SDC)
set mode    $::env(VIEW_MODE)

# ============================================================================
# Routed netlist at one corner
# ============================================================================

set_thread_count $threads
foreach lef $lef_files {
    read_lef $lef
}
foreach liberty [corner_liberty_files $corner] {
    read_liberty $liberty
}
read_verilog $::env(VIEW_NETLIST)
link_design $design
read_spef $::env(VIEW_SPEF)

# A fresh session without the sign-off procedures, as at integration
if {[llength [info commands at_mean_arrival]]} {
    error "the sign-off procedures are loaded in this session"
}
read_sdc $package

# ============================================================================
# Slack against the original constraints
# ============================================================================

set setup [format %.6f [worst_slack -max]]
set hold  [format %.6f [worst_slack -min]]

set original {}
set channel [open $::env(SLACK_FIGURES)]
foreach line [split [read $channel] \n] {
    if {[lrange $line 0 1] eq [list $mode $corner]} {
        set original [lrange $line 2 3]
    }
}
close $channel
if {[llength $original] != 2} {
    puts "Error: no slack of the original $mode constraints at the $corner corner in $::env(SLACK_FIGURES)"
    exit 1
}
lassign $original original_setup original_hold

if {$setup eq $original_setup && $hold eq $original_hold} {
    set result pass
} else {
    set result FAIL
}

set report $::env(SDC_CHECK_REPORT)
if {![file exists $report]} {
    set channel [open $report w]
    puts $channel "Package constraints read back on the routed netlist and the extracted parasitics"
    puts $channel "Worst slack (ns), original constraints with at_mean_arrival against the package file"
    puts $channel ""
    puts $channel [format "%-5s  %-6s  %10s  %10s  %10s  %10s  %-6s  %s" \
        Mode Corner "Setup" "Setup" "Hold" "Hold" Result "Package file"]
    puts $channel [format "%-5s  %-6s  %10s  %10s  %10s  %10s  %-6s  %s" \
        "" "" original package original package "" ""]
    puts $channel [format "%-5s  %-6s  %10s  %10s  %10s  %10s  %-6s  %s" \
        ----- ------ ---------- ---------- ---------- ---------- ------ ------------]
    close $channel
}
set row [format "%-5s  %-6s  %10s  %10s  %10s  %10s  %-6s  %s" \
    $mode $corner $original_setup $setup $original_hold $hold $result [file tail $package]]
set channel [open $report a]
puts $channel $row
close $channel
puts $row

if {$result ne "pass"} {
    puts "PACKAGE SDC CHECK FAILED: $package"
    exit 1
}
