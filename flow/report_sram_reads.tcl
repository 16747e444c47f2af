# ----------------------------------------------------------------------------
# report_sram_reads.tcl  SRAM reads, clock advance and slack by SRAM
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

# ============================================================================
# Design at the slow corner
# ============================================================================

set_thread_count $threads
read_db $::env(CHECK_DB)
foreach liberty [corner_liberty_files slow] {
    read_liberty $liberty
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set parasitics [load_parasitics slow]

# ============================================================================
# Reads by SRAM
# ============================================================================

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Worst setup slack of the paths through or from the given pins
proc worst_setup {option pins} {
    set path [lindex [find_timing_paths $option $pins -path_delay max -sort_by_slack] 0]
    if {$path eq ""} {
        return none
    }
    format "%.3f" [get_property $path slack]
}

# The registers whose data pin an SRAM output reaches through buffers and
# inverters alone
proc capture_registers {sram} {
    set found {}
    set front [get_nets -of_objects [get_pins -of_objects $sram -filter "name =~ A_DOUT*"]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [get_property $cell ref_name]]} {
                    lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } else {
                    lappend found $cell
                }
            }
        }
        set front $next
    }
    return $found
}

set rows {}
set failed 0
foreach sram [get_cells -filter "ref_name =~ RM_*"] {
    set name [get_full_name $sram]
    set captures [capture_registers $sram]
    if {[llength $captures] == 0} {
        puts "Error: $name: no capture register"
        exit 1
    }
    set clock_pins [get_pins -of_objects $captures -filter "name == CLK"]
    set capture [mean [lmap pin $clock_pins { get_property $pin arrival_max_rise }]]
    set sram_clock [get_property [get_pins -of_objects $sram -filter "name == A_CLK"] arrival_max_rise]
    set read [worst_setup -through [get_pins -of_objects $sram -filter "name =~ A_DOUT*"]]
    set into [worst_setup -to [get_pins -of_objects $sram -filter "direction == input && name !~ A_CLK && name !~ A_BIST*"]]
    set out [worst_setup -from $captures]
    foreach slack [list $read $into $out] {
        if {$slack eq "none" || $slack < 0.0} {
            set failed 1
        }
    }
    set cells [lsort -unique [lmap cell $captures { get_property $cell ref_name }]]
    lappend rows [format "%-52s  %5d  %-16s  %7.3f  %7.3f  %7.3f  %7s  %7s  %7s" [regsub {^u_engine\.} $name {}] \
        [llength $captures] [join $cells ","] $sram_clock $capture [expr {$capture - $sram_clock}] $read $into $out]
}

# ============================================================================
# Report
# ============================================================================

set channel [open $::env(SRAM_READ_REPORT) w]
puts $channel "SRAM reads of $::env(CHECK_DB)"
puts $channel "Mode [file rootname [file tail $::env(MODE_SDC)]], slow corner, propagated clocks, $parasitics"
puts $channel ""
puts $channel "Late arrivals (ns) at the SRAM clock pin and the mean of its capture registers, and the worst"
puts $channel "setup slack (ns) of the read, of the paths into the SRAM and of those out of its capture registers."
puts $channel ""
puts $channel [format "%-52s  %5s  %-16s  %7s  %7s  %7s  %7s  %7s  %7s" SRAM Flops Cell A_CLK Capture Advance Read Into Out]
puts $channel [format "%-52s  %5s  %-16s  %7s  %7s  %7s  %7s  %7s  %7s" [string repeat - 52] ----- [string repeat - 16] \
    ------- ------- ------- ------- ------- -------]
foreach row $rows {
    puts $channel $row
}
close $channel
if {$failed} {
    puts "SRAM READ REPORT FAILED: a read, input or capture path misses or is not timed"
    exit 1
}
